// Shared constants, event table and coefficient set of the post-processor.
package ppp_pkg;

  localparam int LANES = 4;
  localparam int BEATS = 64;
  localparam int MAX_EVENTS = 10;
  localparam int MAX_EVENT_LEN = 7;
  localparam int LATENCY = 88;

  // EVENT TABLE
  // Offset codes: 2'b00 no flip, 2'b01 plus, 2'b11 minus.
  typedef logic [MAX_EVENT_LEN-1:0][1:0] pattern_t;

  function automatic int unsigned event_len(input int unsigned e);
    case (e)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      4: return 5;
      5: return 6;
      6: return 5;
      7: return 7;
      8: return 3;
      default: return 7;
    endcase
  endfunction

  function automatic pattern_t event_pattern(input int unsigned e);
    pattern_t p;
    p = '0;
    case (e)
      0: p[0:0] = {2'b01};
      1: p[1:0] = {2'b11, 2'b01};
      2: p[2:0] = {2'b01, 2'b11, 2'b01};
      3: p[3:0] = {2'b11, 2'b01, 2'b11, 2'b01};
      4: p[4:0] = {2'b01, 2'b11, 2'b01, 2'b11, 2'b01};
      5: p[5:0] = {2'b11, 2'b01, 2'b11, 2'b01, 2'b11, 2'b01};
      6: p[4:0] = {2'b11, 2'b01, 2'b00, 2'b11, 2'b01};
      7: p[6:0] = {2'b01, 2'b11, 2'b01, 2'b11, 2'b01, 2'b11, 2'b01};
      8: p[2:0] = {2'b01, 2'b00, 2'b01};
      default: p[6:0] = {2'b01, 2'b11, 2'b01, 2'b00, 2'b01, 2'b11, 2'b01};
    endcase
    return p;
  endfunction

  // sum of alpha^(-i) over the flipped offsets
  function automatic logic [3:0] event_syndrome_const(input int unsigned e);
    case (e)
      0: return 4'h1;
      1: return 4'h8;
      2: return 4'h5;
      3: return 4'ha;
      4: return 4'h4;
      5: return 4'h3;
      6: return 4'h9;
      7: return 4'h9;
      8: return 4'hc;
      default: return 4'h6;
    endcase
  endfunction

  // GF(16) ARITHMETIC, g(x) = x^4 + x + 1
  function automatic logic [3:0] gf_mul_x(input logic [3:0] a);
    return {a[2:0], 1'b0} ^ (a[3] ? 4'b0011 : 4'b0000);
  endfunction

  function automatic logic [3:0] alpha_pow(input int unsigned u);
    logic [3:0] a;
    a = 4'b0001;
    for (int unsigned i = 0; i < u % 15; i++) begin
      a = gf_mul_x(a);
    end
    return a;
  endfunction

  function automatic logic [3:0] gf_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] p;
    logic [3:0] s;
    p = '0;
    s = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) p = p ^ s;
      s = gf_mul_x(s);
    end
    return p;
  endfunction

  // syndrome of event e at bit position k
  function automatic logic [3:0] candidate_syndrome(input int unsigned e, input int unsigned k);
    return gf_mul(alpha_pow((15 - (k % 15)) % 15), event_syndrome_const(e));
  endfunction

  // COEFFICIENT SET
  typedef struct packed {
    logic                              correct_en;
    logic [MAX_EVENTS-1:0]             event_en;
    logic signed [15:0]                threshold;
    logic [4:0][5:0]                   g;
    logic [2:0][5:0]                   f;
    logic [6:0][7:0]                   h;
    logic [MAX_EVENTS-1:0][14:0]       energy;
  } coef_set_t;

  function automatic coef_set_t coef_reset_value(input int unsigned num_events);
    coef_set_t c;
    c = '0;
    c.event_en = MAX_EVENTS'((1 << num_events) - 1);
    c.f[0] = 6'd16;
    return c;
  endfunction

endpackage
