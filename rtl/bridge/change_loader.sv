// Load strobe for a held-register crossing whenever its source value changes.
module change_loader #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output logic             load
);

  logic [WIDTH-1:0] sent;
  logic             sent_valid;

  assign load = valid && (!sent_valid || data != sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent       <= '0;
      sent_valid <= 1'b0;
    end else if (load) begin
      sent       <= data;
      sent_valid <= 1'b1;
    end
  end

endmodule
