// Host command parser, register bus master and reply builder in the core clock.
module host_cmd (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [8:0]  cmd_data,       // {gap, byte}, first-word-fall-through
  input  logic        cmd_empty,
  output logic        cmd_pop,
  output logic        reply_push,
  output logic [7:0]  reply_data,
  input  logic        reply_room,     // nine bytes free

  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,

  output logic        fault_crc,
  output logic        fault_timeout
);

  localparam logic [7:0] SYNC_COMMAND = 8'hA5;
  localparam logic [7:0] SYNC_REPLY   = 8'h5A;
  localparam logic [7:0] OP_READ      = 8'h01;
  localparam logic [7:0] OP_WRITE     = 8'h02;
  localparam int         BUS_LIMIT    = 15;

  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] next;
    next = crc ^ data;
    for (int i = 0; i < 8; i++) next = next[7] ? {next[6:0], 1'b0} ^ 8'h07 : {next[6:0], 1'b0};
    return next;
  endfunction

  // BYTE HISTORY
  // Bytes are kept from the sync of the frame being parsed, so a refused frame
  // can be parsed again from the byte after its sync. A frame is at most eleven
  // bytes, so sixteen entries never overwrite a byte still needed.
  logic [15:0][7:0] history;
  logic [3:0] head;                   // next free entry
  logic [3:0] scan;                   // next byte to parse
  logic [3:0] frame_start;            // entry of the sync

  logic       replay;
  logic       parse_busy;
  logic       take;
  logic       gap_in;
  logic [7:0] byte_in;

  assign replay  = scan != head;
  assign byte_in = replay ? history[scan] : cmd_data[7:0];
  assign gap_in  = !replay && cmd_data[8];
  assign take    = !parse_busy && (replay || !cmd_empty);
  assign cmd_pop = take && !replay;

  // FRAME PARSE
  typedef enum logic [2:0] {
    P_SEARCH, P_LENGTH, P_BODY, P_CHECK, P_BUS, P_REPLY
  } parse_t;

  parse_t      parse;
  logic [3:0]  count;                 // bytes after the length byte
  logic [7:0]  length;
  logic [7:0]  crc;
  logic        write;
  logic [7:0]  tag;
  logic [3:0]  bus_wait;
  logic [3:0]  reply_index;
  logic [7:0]  reply_status;
  logic [31:0] reply_word;
  logic [7:0]  reply_crc;

  assign parse_busy = parse inside {P_BUS, P_REPLY};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history       <= '0;
      head          <= '0;
      scan          <= '0;
      frame_start   <= '0;
      parse         <= P_SEARCH;
      count         <= '0;
      length        <= '0;
      crc           <= '0;
      write         <= 1'b0;
      tag           <= '0;
      bus_wait      <= '0;
      reply_index   <= '0;
      reply_status  <= '0;
      reply_word    <= '0;
      reply_crc     <= '0;
      reg_req       <= 1'b0;
      reg_we        <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
      fault_crc     <= 1'b0;
      fault_timeout <= 1'b0;
    end else begin
      reg_req       <= 1'b0;
      fault_crc     <= 1'b0;
      fault_timeout <= 1'b0;

      if (take && !gap_in) begin
        scan <= scan + 4'd1;
        if (!replay) begin
          history[head] <= byte_in;
          head          <= head + 4'd1;
        end
      end

      if (take && gap_in) begin
        // a pause inside a frame drops the partial command
        if (parse != P_SEARCH) fault_timeout <= 1'b1;
        parse <= P_SEARCH;
      end else if (take) begin
        case (parse)
          P_SEARCH: begin
            if (byte_in == SYNC_COMMAND) begin
              frame_start <= scan;
              crc         <= '0;
              parse       <= P_LENGTH;
            end
          end

          P_LENGTH: begin
            length <= byte_in;
            crc    <= crc8(crc, byte_in);
            count  <= '0;
            if (byte_in == 8'd4 || byte_in == 8'd8) parse <= P_BODY;
            else begin
              scan  <= frame_start + 4'd1;
              parse <= P_SEARCH;
            end
          end

          P_BODY: begin
            crc   <= crc8(crc, byte_in);
            count <= count + 4'd1;
            case (count)
              4'd0: write <= byte_in == OP_WRITE;
              4'd1: tag   <= byte_in;
              4'd2: reg_addr[15:8] <= byte_in;
              4'd3: reg_addr[7:0]  <= byte_in;
              default: reg_wdata <= {reg_wdata[23:0], byte_in};
            endcase
            if (count == 4'd0 && !(byte_in == OP_READ && length == 8'd4)
                              && !(byte_in == OP_WRITE && length == 8'd8)) begin
              scan  <= frame_start + 4'd1;
              parse <= P_SEARCH;
            end else if (count == 4'(length - 8'd1)) begin
              parse <= P_CHECK;
            end
          end

          P_CHECK: begin
            if (byte_in == crc) begin
              parse <= P_BUS;
            end else begin
              fault_crc <= 1'b1;
              scan      <= frame_start + 4'd1;
              parse     <= P_SEARCH;
            end
          end

          default: ;
        endcase
      end

      // REGISTER ACCESS
      // The bus answers within four cycles. A missing answer is closed after
      // BUS_LIMIT cycles as unmapped, so the bridge never hangs.
      if (parse == P_BUS) begin
        if (bus_wait == '0 && reply_room) begin
          reg_req  <= 1'b1;
          reg_we   <= write;
          if (!write) reg_wdata <= '0;
          bus_wait <= 4'd1;
        end else if (bus_wait != '0) begin
          if (reg_ack || bus_wait == 4'(BUS_LIMIT)) begin
            reply_status <= (reg_ack && !reg_err) ? 8'h00 : 8'h01;
            reply_word   <= (!reg_ack) ? '0 : write ? reg_wdata : reg_rdata;
            reply_index  <= '0;
            reply_crc    <= '0;
            bus_wait     <= '0;
            parse        <= P_REPLY;
          end else begin
            bus_wait <= bus_wait + 4'd1;
          end
        end
      end

      // REPLY
      if (parse == P_REPLY) begin
        reply_index <= reply_index + 4'd1;
        if (reply_index != '0) reply_crc <= crc8(reply_crc, reply_data);
        if (reply_index >= 4'd4) reply_word <= {reply_word[23:0], 8'd0};
        if (reply_index == 4'd8) parse <= P_SEARCH;
      end
    end
  end

  always_comb begin
    case (reply_index)
      4'd0:    reply_data = SYNC_REPLY;
      4'd1:    reply_data = 8'd6;
      4'd2:    reply_data = reply_status;
      4'd3:    reply_data = tag;
      4'd8:    reply_data = reply_crc;
      default: reply_data = reply_word[31:24];
    endcase
  end

  assign reply_push = parse == P_REPLY;

endmodule
