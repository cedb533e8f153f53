// Control delay line of the back end, from stage 4 to stage 87.
module ppp_back_delay (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // STAGE 3
  input  logic in_valid,
  input  logic in_start,
  input  logic in_dropped,
  input  logic in_skip,

  // TAPS
  output logic valid_4,
  output logic valid_82,
  output logic skip_82,
  output logic valid_83,
  output logic valid_84,
  output logic start_84,
  output logic valid_85,
  output logic valid_86,
  output logic valid_87,
  output logic start_87,
  output logic dropped_87
);

  localparam int FIRST = 4;
  localparam int LAST = ppp_pkg::LATENCY - 1;
  localparam int SKIP_LAST = 82;
  localparam int GROUP = 7;
  localparam int GROUPS = (LAST - FIRST + GROUP) / GROUP;

  // Bit n holds stage n, bit FIRST-1 is the input.
  logic [LAST:FIRST-1]      valid_line;
  logic [LAST:FIRST-1]      start_line;
  logic [LAST:FIRST-1]      dropped_line;
  logic [SKIP_LAST:FIRST-1] skip_line;

  assign valid_line[FIRST-1] = in_valid;
  assign start_line[FIRST-1] = in_start;
  assign dropped_line[FIRST-1] = in_dropped;
  assign skip_line[FIRST-1] = in_skip;

  // STAGE GROUPS
  // A group shares one clock gate, opened while any beat enters or sits in it.
  // Sideband bits of empty stages may then take junk, which their valid bit
  // qualifies.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LO = FIRST + g * GROUP;
    localparam int HI = (LO + GROUP - 1 < LAST) ? LO + GROUP - 1 : LAST;

    logic           group_clk;
    logic [HI:LO]   valid_q;
    logic [HI:LO]   start_q;
    logic [HI:LO]   dropped_q;

    ppp_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (|valid_line[HI:LO-1])),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      valid_q <= valid_line[HI-1:LO-1] & ~{(HI - LO + 1){rst}};
    end

    always_ff @(posedge group_clk) begin
      start_q <= start_line[HI-1:LO-1];
      dropped_q <= dropped_line[HI-1:LO-1];
    end

    assign valid_line[HI:LO] = valid_q;
    assign start_line[HI:LO] = start_q;
    assign dropped_line[HI:LO] = dropped_q;

    // skip is needed only up to the read address stage
    if (LO <= SKIP_LAST) begin : g_skip
      localparam int SKIP_HI = (HI < SKIP_LAST) ? HI : SKIP_LAST;

      logic [SKIP_HI:LO] skip_q;

      always_ff @(posedge group_clk) begin
        skip_q <= skip_line[SKIP_HI-1:LO-1];
      end

      assign skip_line[SKIP_HI:LO] = skip_q;
    end
  end

  // TAPS
  assign valid_4 = valid_line[4];
  assign valid_82 = valid_line[82];
  assign skip_82 = skip_line[82];
  assign valid_83 = valid_line[83];
  assign valid_84 = valid_line[84];
  assign start_84 = start_line[84];
  assign valid_85 = valid_line[85];
  assign valid_86 = valid_line[86];
  assign valid_87 = valid_line[87];
  assign start_87 = start_line[87];
  assign dropped_87 = dropped_line[87];

endmodule
