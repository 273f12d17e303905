// One complex multiply-accumulate lane of the correlator.
// Every cycle the lane takes one dictionary entry from its word register and the
// residual entry of the same probe, and adds conj(d) * r to its accumulator. The
// dictionary bytes are Booth recoded, and the partial products are reduced to a
// carry-save pair that is registered before the accumulator's carry chain. The
// first product of a round replaces the sum, and a finished correlation is on
// the outputs in the cycle after its last accumulation.
module aoa_corr_lane #(
  parameter int LANE = 0
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              run,
  input  logic [1:0]                        entry,
  input  logic                              first,
  input  logic [63:0]                       word,
  input  logic signed [aoa_pkg::RES_W-1:0]  res_i,
  input  logic signed [aoa_pkg::RES_W-1:0]  res_q,
  output logic signed [aoa_pkg::CORR_W-1:0] corr_i,
  output logic signed [aoa_pkg::CORR_W-1:0] corr_q
);

  import aoa_pkg::*;

  // The fifth lane shares a macro with the first and reads one cycle early
  localparam bit EARLY = (LANE >= 4);

  // Four Booth rows for each of the two products, and one row of negation bits
  localparam int ROWS   = 9;
  localparam int LEVELS = 4;

  // Minus 2^17 for each of the eight rows, at weights 4^k
  localparam logic [CORR_W-1:0] OFFSET = CORR_W'(-(2 * 85 * (1 << 17)));

  logic                                 lane_clk;
  logic [15:0]                          entry_value;
  logic [3:0]                           one_i;
  logic [3:0]                           two_i;
  logic [3:0]                           neg_i;
  logic [3:0]                           one_q;
  logic [3:0]                           two_q;
  logic [3:0]                           neg_q;
  logic [3:0]                           one_i_n;
  logic [3:0]                           two_i_n;
  logic [3:0]                           neg_i_n;
  logic [3:0]                           one_q_n;
  logic [3:0]                           two_q_n;
  logic [3:0]                           pos_q;
  logic signed [RES_W-1:0]              residual_i;
  logic signed [RES_W-1:0]              residual_q;
  logic                                 first_operand;
  logic [ROWS-1:0][CORR_W-1:0]          rows_i;
  logic [ROWS-1:0][CORR_W-1:0]          rows_q;
  logic [CORR_W-1:0]                    sum_next_i;
  logic [CORR_W-1:0]                    carry_next_i;
  logic [CORR_W-1:0]                    sum_next_q;
  logic [CORR_W-1:0]                    carry_next_q;
  logic [CORR_W-1:0]                    sum_i;
  logic [CORR_W-1:0]                    carry_i;
  logic [CORR_W-1:0]                    sum_q;
  logic [CORR_W-1:0]                    carry_q;
  logic                                 first_product;
  logic [CORR_W-1:0]                    acc_i;
  logic [CORR_W-1:0]                    acc_q;
  logic [CORR_W-1:0]                    start_i;
  logic [CORR_W-1:0]                    start_q;
  logic [CORR_W-1:0]                    running_i;
  logic [CORR_W-1:0]                    running_q;

  aoa_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Entry select. The select arrives in this lane's code (entry_code in the
  // correlator), which is undone here at elaboration.
  logic [15:0] last_entry;

  if (EARLY) begin : g_held
    // This lane's next word lands while the last entry of the current word is
    // still to be used, so that entry is kept one cycle longer here.
    always_ff @(posedge lane_clk) begin
      last_entry <= word[63:48];
    end
  end else begin : g_direct
    assign last_entry = word[63:48];
  end

  always_comb begin
    entry_value = '0;
    for (int code = 0; code < 4; code++) begin
      if (entry == 2'(code)) begin
        if (entry_of(code) == 3) begin
          entry_value = last_entry;
        end else begin
          entry_value = word[16*entry_of(code) +: 16];
        end
      end
    end
  end

  // Operands, with the dictionary bytes Booth recoded. The Q product gets its own
  // copy of the digits, so that no digit drives more than one product's rows. The
  // copy is stored inverted so that synthesis does not merge it with the first.
  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 4; k++) begin
      one_i[k]   <= booth_one(entry_value[7:0], k);
      two_i[k]   <= booth_two(entry_value[7:0], k);
      neg_i[k]   <= entry_value[2*k+1];
      one_q[k]   <= booth_one(entry_value[15:8], k);
      two_q[k]   <= booth_two(entry_value[15:8], k);
      neg_q[k]   <= entry_value[2*k+9];
      one_i_n[k] <= ~booth_one(entry_value[7:0], k);
      two_i_n[k] <= ~booth_two(entry_value[7:0], k);
      neg_i_n[k] <= ~entry_value[2*k+1];
      one_q_n[k] <= ~booth_one(entry_value[15:8], k);
      two_q_n[k] <= ~booth_two(entry_value[15:8], k);
      pos_q[k]   <= ~entry_value[2*k+9];
    end
    residual_i    <= res_i;
    residual_q    <= res_q;
    first_operand <= first;
  end

  // Partial products: I = dI*rI + dQ*rQ, Q = dI*rQ - dQ*rI. Each Booth row
  // is kept 18 bits wide with its sign bit inverted, which adds 2^17 to it, and
  // the last row carries the negation bits and the constant that takes those
  // offsets back out.
  always_comb begin
    rows_i = '0;
    rows_q = '0;
    for (int k = 0; k < 4; k++) begin
      rows_i[k]   = booth_row(one_i[k], two_i[k], neg_i[k], residual_i, 2 * k);
      rows_i[k+4] = booth_row(one_q[k], two_q[k], neg_q[k], residual_q, 2 * k);
      rows_q[k]   = booth_row(~one_i_n[k], ~two_i_n[k], ~neg_i_n[k], residual_q, 2 * k);
      rows_q[k+4] = booth_row(~one_q_n[k], ~two_q_n[k], pos_q[k], residual_i, 2 * k);
      rows_i[8][2*k]   = neg_i[k] ^ neg_q[k];
      rows_i[8][2*k+1] = neg_i[k] & neg_q[k];
      rows_q[8][2*k]   = neg_i[k] ^ ~neg_q[k];
      rows_q[8][2*k+1] = neg_i[k] & ~neg_q[k];
    end
    rows_i[8] = rows_i[8] | OFFSET;
    rows_q[8] = rows_q[8] | OFFSET;
  end

  // Carry-save reduction, 9 rows to 2
  assign {carry_next_i, sum_next_i} = reduce(rows_i);
  assign {carry_next_q, sum_next_q} = reduce(rows_q);

  // The offset constant in the last row makes sum bits 31:25 always 1 and carry
  // bits 31:26 and 1:0 always 0, so only the bits between are registered
  // (make lane-proof).
  always_ff @(posedge lane_clk) begin
    sum_i[24:0]   <= sum_next_i[24:0];
    carry_i[25:2] <= carry_next_i[25:2];
    sum_q[24:0]   <= sum_next_q[24:0];
    carry_q[25:2] <= carry_next_q[25:2];
    first_product <= first_operand;
  end

  assign sum_i[CORR_W-1:25]   = '1;
  assign carry_i[CORR_W-1:26] = '0;
  assign carry_i[1:0]         = '0;
  assign sum_q[CORR_W-1:25]   = '1;
  assign carry_q[CORR_W-1:26] = '0;
  assign carry_q[1:0]         = '0;

  // Accumulate. The first product selects a sum of its own after the adders
  // instead of masking the accumulator before them, because the select fans
  // out to all 64 bits and would otherwise lead the carry chain.
  assign start_i   = sum_i + carry_i;
  assign start_q   = sum_q + carry_q;
  assign running_i = (acc_i ^ sum_i ^ carry_i) + (majority(acc_i, sum_i, carry_i) << 1);
  assign running_q = (acc_q ^ sum_q ^ carry_q) + (majority(acc_q, sum_q, carry_q) << 1);

  always_ff @(posedge lane_clk) begin
    acc_i <= first_product ? start_i : running_i;
    acc_q <= first_product ? start_q : running_q;
  end

  assign corr_i = acc_i;
  assign corr_q = acc_q;

  // Entry that the code stands for in this lane
  function automatic int entry_of(input int code);
    logic [1:0] raw;
    raw = 2'(code);
    if (LANE >= 4) begin
      raw = ~raw;
    end
    return int'(2'(raw - 2'(LANE)));
  endfunction

  // Radix-4 Booth digit k of a byte: magnitude one, magnitude two, sign from bit 2k+1
  function automatic logic booth_one(input logic [7:0] d, input int k);
    logic low;
    low = (k == 0) ? 1'b0 : d[2*k-1];
    return d[2*k] ^ low;
  endfunction

  function automatic logic booth_two(input logic [7:0] d, input int k);
    logic low;
    low = (k == 0) ? 1'b0 : d[2*k-1];
    return (d[2*k+1] & ~d[2*k] & ~low) | (~d[2*k+1] & d[2*k] & low);
  endfunction

  // The +1 of a negated row is carried by the row of negation bits
  function automatic logic [CORR_W-1:0] booth_row(input logic one, input logic two, input logic neg,
                                                   input logic signed [RES_W-1:0] r, input int shift);
    logic [RES_W:0] select;
    select = (({(RES_W+1){one}} & (RES_W+1)'(r)) | ({(RES_W+1){two}} & {r, 1'b0})) ^ {(RES_W+1){neg}};
    return CORR_W'({~select[RES_W], select[RES_W-1:0]}) << shift;
  endfunction

  function automatic logic [CORR_W-1:0] majority(input logic [CORR_W-1:0] a, input logic [CORR_W-1:0] b,
                                                  input logic [CORR_W-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Rows to a carry-save pair, one level of 3:2 counters at a time
  function automatic logic [1:0][CORR_W-1:0] reduce(input logic [ROWS-1:0][CORR_W-1:0] rows);
    logic [ROWS-1:0][CORR_W-1:0] level;
    logic [ROWS-1:0][CORR_W-1:0] next;
    int                          count;
    level = rows;
    count = ROWS;
    for (int l = 0; l < LEVELS; l++) begin
      next = '0;
      for (int t = 0; t < ROWS / 3; t++) begin
        if (t < count / 3) begin
          next[2*t]   = level[3*t] ^ level[3*t+1] ^ level[3*t+2];
          next[2*t+1] = majority(level[3*t], level[3*t+1], level[3*t+2]) << 1;
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (t < count % 3) begin
          next[2*(count/3)+t] = level[3*(count/3)+t];
        end
      end
      level = next;
      count = 2 * (count / 3) + count % 3;
    end
    return level[1:0];
  endfunction

endmodule
