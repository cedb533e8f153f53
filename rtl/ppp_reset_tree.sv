// Reset synchronizer and two-level registered fan-out for one clock domain.
module ppp_reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [LEAVES-1:0] rst
);

  // SYNCHRONIZER
  logic rst_n_sync;

  ppp_sync #(.STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // TREE
  // The leaves are marked keep because synthesis would otherwise merge these
  // equal flip-flops into one and undo the fan-out split.
  logic              trunk;
  logic [LEAVES-1:0] leaf;

  always_ff @(posedge clk) begin
    trunk <= ~rst_n_sync;
  end

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    (* keep *) always_ff @(posedge clk) begin
      leaf[i] <= trunk;
    end
  end

  assign rst = leaf;

endmodule
