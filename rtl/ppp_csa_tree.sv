// Carry-save adder tree that reduces a set of addends to OUTPUTS rows modulo 2^WIDTH.
module ppp_csa_tree #(
  parameter int ROWS    = 3,
  parameter int WIDTH   = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  // Every layer turns each group of three rows into a sum and a carry row,
  // and the rows left over pass to the next layer unchanged.
  if (ROWS <= OUTPUTS) begin : g_done
    always_comb begin
      result = '0;
      for (int i = 0; i < ROWS; i++) begin
        result[i] = rows[i];
      end
    end
  end else begin : g_layer
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT   = ROWS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] next;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority    = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next[2*g]   = a ^ b ^ c;
      assign next[2*g+1] = {majority, 1'b0};
    end

    for (genvar p = 3 * GROUPS; p < ROWS; p++) begin : g_pass
      assign next[p-GROUPS] = rows[p];
    end

    ppp_csa_tree #(
      .ROWS    (NEXT),
      .WIDTH   (WIDTH),
      .OUTPUTS (OUTPUTS)
    ) u_next (
      .rows   (next),
      .result (result)
    );
  end

endmodule
