// Board clock to the memory, core and link clocks, with the link gearbox start.
module clock_gen #(
  parameter int SDRAM_PHASE = 16  // clk_sdram after each clk_mem edge, 187.5 ps steps
) (
  input  logic clk_osc,       // 25 MHz
  input  logic rst_osc_n,     // power-on reset in clk_osc
  output logic clk_mem,       // 66.67 MHz
  output logic clk_sdram,     // 133.33 MHz, rising SDRAM_PHASE steps after either clk_mem edge
  output logic clk_core,      // 55 MHz
  output logic clk_link_e,    // 300 MHz edge clock
  output logic clk_link,      // 150 MHz, clk_link_e / 2
  output logic link_gear_rst, // gearbox reset, high until the edge clock restarts
  output logic locked          // all three PLLs and the gearbox start, clk_osc domain
);

  // LINK GEARBOX START
  // The edge clock is held at ECLKSYNCB while CLKDIVF and the ODDRX2F leave
  // reset, then released, so every divider and gearbox starts on the same edge.
  // Runs again after any loss of the link PLL lock.
  typedef enum logic [1:0] {GEAR_WAIT_LOCK, GEAR_RESET, GEAR_RELEASE, GEAR_RUN} gear_state_t;

  logic        lock_mem, lock_core, lock_link;
  gear_state_t gear_state;
  logic [3:0]  gear_count;
  logic        eclk_stop;
  logic        lock_mem_osc, lock_core_osc, lock_link_osc;

  sync_bit u_lock_mem  (.clk(clk_osc), .rst_n(rst_osc_n), .d(lock_mem),  .q(lock_mem_osc));
  sync_bit u_lock_core (.clk(clk_osc), .rst_n(rst_osc_n), .d(lock_core), .q(lock_core_osc));
  sync_bit u_lock_link (.clk(clk_osc), .rst_n(rst_osc_n), .d(lock_link), .q(lock_link_osc));

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      gear_state    <= GEAR_WAIT_LOCK;
      gear_count    <= '0;
      eclk_stop     <= 1'b1;
      link_gear_rst <= 1'b1;
      locked        <= 1'b0;
    end else begin
      locked <= lock_mem_osc && lock_core_osc && lock_link_osc && gear_state == GEAR_RUN;
      gear_count <= gear_count + 1'b1;

      if (!lock_link_osc) begin
        gear_state    <= GEAR_WAIT_LOCK;
        gear_count    <= '0;
        eclk_stop     <= 1'b1;
        link_gear_rst <= 1'b1;
      end else begin
        case (gear_state)
          GEAR_WAIT_LOCK: begin
            gear_state <= GEAR_RESET;
            gear_count <= '0;
          end
          GEAR_RESET: if (gear_count == 4'd7) begin
            link_gear_rst <= 1'b0;
            gear_state    <= GEAR_RELEASE;
            gear_count    <= '0;
          end
          GEAR_RELEASE: if (gear_count == 4'd7) begin
            eclk_stop  <= 1'b0;
            gear_state <= GEAR_RUN;
          end
          default: ;
        endcase
      end
    end
  end

`ifdef SIMULATION
  // BEHAVIOURAL CLOCKS
  // Every output follows the measured clk_osc period, so a testbench that
  // drifts clk_osc drifts them all. Lock rises after LOCK_CYCLES stable input
  // cycles and drops when clk_osc stops for more than two periods.
  localparam int LOCK_CYCLES = 64;

  // Behavioural timing code, not synthesized
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off ZERODLY */

  realtime osc_period = 40ns;
  realtime osc_last   = 0.0;
  int      osc_edges  = 0;
  logic    osc_lock   = 1'b0;

  always @(posedge clk_osc) begin
    if (osc_edges > 0) osc_period = $realtime - osc_last;
    osc_last = $realtime;
    if (osc_edges < LOCK_CYCLES) osc_edges++;
    osc_lock = osc_edges >= LOCK_CYCLES;
  end

  initial begin
    forever begin
      #(osc_period * 2.5);
      if ($realtime - osc_last > osc_period * 2.0) begin
        osc_lock  = 1'b0;
        osc_edges = 0;
      end
    end
  end

  assign lock_mem  = osc_lock;
  assign lock_core = osc_lock;
  assign lock_link = osc_lock;

  logic mem_q  = 1'b0;
  logic core_q = 1'b0;
  logic edge_q = 1'b0;

  initial forever begin
    #(osc_period * 3.0 / 16.0);   // 25 MHz * 8 / 3
    mem_q = osc_lock ? !mem_q : 1'b0;
  end

  initial forever begin
    #(osc_period * 5.0 / 22.0);   // 25 MHz * 11 / 5
    core_q = osc_lock ? !core_q : 1'b0;
  end

  initial forever begin
    #(osc_period / 24.0);         // 25 MHz * 12
    edge_q = osc_lock ? !edge_q : 1'b0;
  end

  assign clk_mem  = mem_q;
  assign clk_core = core_q;

  // clk_sdram rises the phase after every clk_mem edge and stays high a
  // quarter of the clk_mem period. The phase follows the VCO, 3 / 640 of a
  // clk_osc period a step, unless +sdram_phase_ps gives it in picoseconds.
  int   sdram_phase_ps = -1;
  logic sdram_q        = 1'b0;

  initial void'($value$plusargs("sdram_phase_ps=%d", sdram_phase_ps));

  always @(mem_q) begin
    sdram_q <= #(sdram_phase_ps >= 0 ? sdram_phase_ps * 1ps : osc_period * 3.0 / 640.0 * SDRAM_PHASE) 1'b1;
    sdram_q <= #((sdram_phase_ps >= 0 ? sdram_phase_ps * 1ps : osc_period * 3.0 / 640.0 * SDRAM_PHASE) +
                 osc_period * 3.0 / 32.0) 1'b0;
  end

  assign clk_sdram = sdram_q;

  // ECLKSYNCB and CLKDIVF; clk_link rises with clk_link_e.
  logic divider_q = 1'b0;

  assign clk_link_e = edge_q && !eclk_stop;

  always @(posedge clk_link_e or posedge link_gear_rst) begin
    if (link_gear_rst) divider_q <= 1'b0;
    else               divider_q <= !divider_q;
  end

  assign clk_link = divider_q;

  /* verilator lint_on ZERODLY */
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_on BLKSEQ */
`else
  // PLLS
  // Output frequency is 25 MHz * CLKFB_DIV / CLKI_DIV, the VCO runs at that
  // times CLKOP_DIV. The CLKOS phase is (CPHASE difference + FPHASE / 8) VCO cycles.
  logic clk_mem_pll, clk_core_pll, clk_link_pll;

  // Unused PLL outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */

  // Both outputs share the VCO at 666.7 MHz. CLKOS runs at twice CLKOP, so
  // its phase after CLKOP holds after either clk_mem edge.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "66.6667", FREQUENCY_PIN_CLKOS = "133.333",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV    (3),
    .CLKFB_DIV   (8),
    .CLKOP_DIV   (10),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV   (5),
    .CLKOS_CPHASE(4 + SDRAM_PHASE / 8),
    .CLKOS_FPHASE(SDRAM_PHASE % 8),
    .FEEDBK_PATH ("CLKOP")
  ) u_pll_mem (
    .CLKI(clk_osc), .CLKFB(clk_mem_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_mem_pll), .CLKOS(clk_sdram), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_mem), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "55",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV    (5),
    .CLKFB_DIV   (11),
    .CLKOP_DIV   (11),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH ("CLKOP")
  ) u_pll_core (
    .CLKI(clk_osc), .CLKFB(clk_core_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core_pll), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_core), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV    (1),
    .CLKFB_DIV   (12),
    .CLKOP_DIV   (2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH ("CLKOP")
  ) u_pll_link (
    .CLKI(clk_osc), .CLKFB(clk_link_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_link_pll), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_link), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_mem  = clk_mem_pll;
  assign clk_core = clk_core_pll;

  // EDGE CLOCK AND DIVIDER
  ECLKSYNCB u_eclk_sync (.ECLKI(clk_link_pll), .STOP(eclk_stop), .ECLKO(clk_link_e));

  CLKDIVF #(.DIV("2.0")) u_link_div (
    .CLKI(clk_link_e), .RST(link_gear_rst), .ALIGNWD(1'b0), .CDIVX(clk_link));
`endif

endmodule
