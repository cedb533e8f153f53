// Output registers of the post-processor, stage 88.
module ppp_back_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // STAGE 87
  input  logic        valid_87,
  input  logic        start_87,
  input  logic        dropped_87,
  input  logic [3:0]  bits_87,
  input  logic [31:0] samples_87,
  input  logic [27:0] residuals_87,
  input  logic [6:0]  status_87,

  // EAST EDGE
  output logic        out_valid,
  output logic        out_start,
  output logic [3:0]  out_bits,
  output logic [31:0] out_samples,
  output logic [27:0] out_residuals,
  output logic [7:0]  out_status
);

  // DATA
  logic data_clk;

  ppp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid_87),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_bits <= bits_87;
    out_samples <= samples_87;
    out_residuals <= residuals_87;
  end

  // CONTROL
  // The gate stays open for one cycle after the last beat to clear the outputs.
  logic control_clk;

  ppp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (valid_87 | out_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_status <= '0;
    end else begin
      out_valid <= valid_87;
      out_start <= valid_87 & start_87;
      out_status <= (valid_87 & start_87) ? {dropped_87, status_87} : 8'd0;
    end
  end

endmodule
