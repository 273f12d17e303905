// Squint stage
//
// The eight paths of a pair are captured when the pair is taken, so the solvers can start the
// next pair at once, and are then worked one at a time. For each path a restoring divider
// gives the parabolic grid offset in 14 quotient bits, and a shift-add multiplier scales the
// grid direction by the subband's frequency ratio. Each path starts with a cycle that only
// registers its selection and ends with a cycle that stores its angle. Once the eighth angle
// is stored, the pair's eight records are offered on consecutive cycles, so the pair packet
// holds the report stream for eight cycles only. With the stream free the stage is idle
// again 290 cycles after it took the pair.
module aoa_squint
  import aoa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          pair_valid,
  output logic                          pair_ready,
  input  logic [3:0]                    pair_occasion,
  input  logic [1:0]                    pair_ue,
  input  logic [3:0]                    pair_k,
  input  logic [1:0][3:0]               pair_path_valid,
  input  logic [1:0][3:0][6:0]          pair_path_atom,
  input  logic [1:0][3:0][MAG_W-1:0]    pair_mag_l,
  input  logic [1:0][3:0][MAG_W-1:0]    pair_mag,
  input  logic [1:0][3:0][MAG_W-1:0]    pair_mag_r,
  input  logic [1:0][3:0][GAIN_W-1:0]   pair_gain_i,
  input  logic [1:0][3:0][GAIN_W-1:0]   pair_gain_q,

  output logic                          rec_valid,
  input  logic                          rec_ready,
  output logic [63:0]                   rec_data,
  output logic                          rec_last,
  output logic                          idle,

  input  logic                          ratio_we,
  input  logic [4:0]                    ratio_index,
  input  logic [15:0]                   ratio_wdata,
  output logic [15:0]                   ratio_rdata
);

  localparam int QUOTIENT_BITS = 14;
  localparam int REM_W         = MAG_W + 3;
  localparam int DEN_W         = MAG_W + 2;

  typedef enum logic [3:0] {
    SQUINT_IDLE,
    SQUINT_SELECT,
    SQUINT_LOAD,
    SQUINT_NEGATE,
    SQUINT_DIVIDE,
    SQUINT_SCALE,
    SQUINT_MULTIPLY,
    SQUINT_STORE,
    SQUINT_EMIT,
    SQUINT_DRAIN
  } squint_state_t;

  squint_state_t state;
  logic          take;
  logic [2:0]    path;
  logic [7:0]    path_select;
  logic [3:0]    step;

  assign take       = pair_valid & pair_ready;
  assign idle       = (state == SQUINT_IDLE);
  assign pair_ready = idle;

  // Captured pair, path 4*problem + index
  logic [3:0]              held_occasion;
  logic [1:0]              held_ue;
  logic [3:0]              held_k;
  logic [7:0]              held_valid;
  logic [7:0][6:0]         held_atom;
  logic [7:0][MAG_W-1:0]   held_mag_l;
  logic [7:0][MAG_W-1:0]   held_mag;
  logic [7:0][MAG_W-1:0]   held_mag_r;
  logic [7:0][15:0]        held_gain_i;
  logic [7:0][15:0]        held_gain_q;

  for (genvar h = 0; h < 2; h++) begin : g_problem
    logic problem_clk;

    aoa_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (problem_clk)
    );

    logic [3:0]                 valid;
    logic [3:0][6:0]            atom;
    logic [3:0][MAG_W-1:0]      mag_l;
    logic [3:0][MAG_W-1:0]      mag;
    logic [3:0][MAG_W-1:0]      mag_r;
    logic [3:0][15:0]           gain_i;
    logic [3:0][15:0]           gain_q;

    always_ff @(posedge problem_clk) begin
      valid  <= pair_path_valid[h];
      atom   <= pair_path_atom[h];
      mag_l  <= pair_mag_l[h];
      mag    <= pair_mag[h];
      mag_r  <= pair_mag_r[h];
      // Gains are kept as their saturated report values
      for (int k = 0; k < MAX_PATHS; k++) begin
        gain_i[k] <= pair_path_valid[h][k] ? report_gain(pair_gain_i[h][k]) : 16'd0;
        gain_q[k] <= pair_path_valid[h][k] ? report_gain(pair_gain_q[h][k]) : 16'd0;
      end
    end

    assign held_valid[4*h +: 4]  = valid;
    assign held_atom[4*h +: 4]   = atom;
    assign held_mag_l[4*h +: 4]  = mag_l;
    assign held_mag[4*h +: 4]    = mag;
    assign held_mag_r[4*h +: 4]  = mag_r;
    assign held_gain_i[4*h +: 4] = gain_i;
    assign held_gain_q[4*h +: 4] = gain_q;
  end

  logic header_clk;

  aoa_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    held_occasion <= pair_occasion;
    held_ue       <= pair_ue;
    held_k        <= pair_k;
  end

  // Ratio table with one registered read port. The stage takes it while busy, which happens
  // only during a solve, when table accesses from the registers are held back.
  logic [31:0][15:0] ratio_table;
  logic [4:0]        ratio_read_index;
  logic [15:0]       ratio_read;

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_ratio
    logic entry_clk;

    aoa_clock_gate u_ratio_gate (
      .clk         (clk),
      .enable      (rst | (ratio_we & (ratio_index == 5'(s)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] ratio;

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        ratio <= 16'h8000;
      end else begin
        ratio <= ratio_wdata;
      end
    end

    assign ratio_table[s] = ratio;
  end

  assign ratio_read_index = idle ? ratio_index : {path[2], held_k};

  always_comb begin
    ratio_read = '0;
    for (int s = 0; s < SUBBANDS; s++) begin
      ratio_read = ratio_read | ({16{ratio_read_index == 5'(s)}} & ratio_table[s]);
    end
  end

  always_ff @(posedge clk) begin
    ratio_rdata <= ratio_read;
  end

  // Selected path
  logic              problem;
  logic [1:0]        index;
  logic              sel_valid;
  logic [6:0]        sel_atom;
  logic [MAG_W-1:0]  sel_mag_l;
  logic [MAG_W-1:0]  sel_mag;
  logic [MAG_W-1:0]  sel_mag_r;
  logic [15:0]       sel_gain_i;
  logic [15:0]       sel_gain_q;
  logic              next_to_earlier;
  logic              edge_atom;

  assign problem = path[2];
  assign index   = path[1:0];

  always_comb begin
    sel_valid  = 1'b0;
    sel_atom   = '0;
    sel_mag_l  = '0;
    sel_mag    = '0;
    sel_mag_r  = '0;
    sel_gain_i = '0;
    sel_gain_q = '0;
    for (int p = 0; p < 8; p++) begin
      sel_valid  = sel_valid | (path_select[p] & held_valid[p]);
      sel_atom   = sel_atom | ({7{path_select[p]}} & held_atom[p]);
      sel_mag_l  = sel_mag_l | ({MAG_W{path_select[p]}} & held_mag_l[p]);
      sel_mag    = sel_mag | ({MAG_W{path_select[p]}} & held_mag[p]);
      sel_mag_r  = sel_mag_r | ({MAG_W{path_select[p]}} & held_mag_r[p]);
      sel_gain_i = sel_gain_i | ({16{path_select[p]}} & held_gain_i[p]);
      sel_gain_q = sel_gain_q | ({16{path_select[p]}} & held_gain_q[p]);
    end
  end

  // Path registers
  logic                     path_valid;
  logic [6:0]               path_atom;
  logic [MAG_W-1:0]         path_mag_l;
  logic [MAG_W-1:0]         path_mag;
  logic [MAG_W-1:0]         path_mag_r;
  logic                     path_flat;
  logic                     path_negative;

  assign edge_atom = (path_atom == 7'd0) | (path_atom == 7'd127);

  always_comb begin
    next_to_earlier = 1'b0;
    for (int j = 0; j < MAX_PATHS - 1; j++) begin
      if ((2'(j) < index) & held_valid[{problem, 2'(j)}]
          & ((held_atom[{problem, 2'(j)}] == path_atom - 7'd1) | (held_atom[{problem, 2'(j)}] == path_atom + 7'd1))) begin
        next_to_earlier = 1'b1;
      end
    end
  end

  // Report gain, x >>> 1 saturated to 16 bits
  function automatic logic [15:0] report_gain(logic [GAIN_W-1:0] gain);
    logic [GAIN_W-2:0] half;
    half = gain[GAIN_W-1:1];
    if (~half[GAIN_W-2] & (half[GAIN_W-3:15] != '0)) begin
      return 16'h7fff;
    end else if (half[GAIN_W-2] & (half[GAIN_W-3:15] != '1)) begin
      return 16'h8000;
    end else begin
      return half[15:0];
    end
  endfunction

  // Divider and multiplier registers
  logic [REM_W-1:0]         remainder;
  logic [DEN_W-1:0]         divisor;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic signed [15:0]       direction;
  logic signed [32:0]       product;

  // Parabola denominator D = 2 m_a - m_l - m_r, in two steps
  logic signed [MAG_W+1:0] curvature;

  always_comb begin
    if (state == SQUINT_LOAD) begin
      curvature = signed'({1'b0, path_mag, 1'b0}) - signed'({2'b0, path_mag_l});
    end else begin
      curvature = signed'(divisor) - signed'({2'b0, path_mag_r});
    end
  end

  // The eight-way path select is registered on its own cycle, ahead of the
  // subtractor and the neighbour check that it used to feed directly.
  logic select_clk;

  aoa_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (state == SQUINT_SELECT),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    path_valid  <= sel_valid;
    path_atom   <= sel_atom;
    path_mag_l  <= sel_mag_l;
    path_mag    <= sel_mag;
    path_mag_r  <= sel_mag_r;
  end

  // Numerator N = m_r - m_l, then |N|. The divider has a subtractor of its own, so
  // that no operand select sits in its one-cycle loop.
  logic [REM_W-1:0]      minuend;
  logic [REM_W-1:0]      subtrahend;
  logic signed [REM_W:0] difference;
  logic signed [REM_W:0] trial;

  always_comb begin
    if (state == SQUINT_LOAD) begin
      minuend    = REM_W'(path_mag_r);
      subtrahend = REM_W'(path_mag_l);
    end else begin
      minuend    = '0;
      subtrahend = remainder;
    end
  end

  assign difference = signed'({1'b0, minuend}) - signed'({1'b0, subtrahend});
  assign trial      = signed'({1'b0, remainder}) - signed'({1'b0, REM_W'(divisor)});

  logic divide_clk;

  aoa_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      ((state == SQUINT_LOAD) | (state == SQUINT_NEGATE) | (state == SQUINT_DIVIDE)),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  // One quotient bit a cycle. The solvers' picks give |N| <= D, so 14 bits hold the quotient.
  always_ff @(posedge divide_clk) begin
    case (state)
      SQUINT_LOAD: begin
        remainder     <= difference[REM_W-1:0];
        divisor       <= DEN_W'(curvature);
        path_negative <= difference[REM_W];
        path_flat     <= ~path_valid | edge_atom | next_to_earlier;
        quotient      <= '0;
      end
      SQUINT_NEGATE: begin
        divisor <= DEN_W'(curvature);
        if (path_negative) begin
          remainder <= difference[REM_W-1:0];
        end
      end
      default: begin
        quotient <= {quotient[QUOTIENT_BITS-2:0], ~trial[REM_W]};
        if (~trial[REM_W]) begin
          remainder <= {trial[REM_W-2:0], 1'b0};
        end else begin
          remainder <= {remainder[REM_W-2:0], 1'b0};
        end
      end
    endcase
  end

  // Grid direction u = (2a - 127) * 128 + (delta >>> 6)
  logic [QUOTIENT_BITS-1:0] magnitude;
  logic signed [15:0]       delta;
  logic signed [15:0]       grid;

  always_comb begin
    if (path_flat | divisor[DEN_W-1] | (divisor == '0)) begin
      magnitude = '0;
    end else begin
      magnitude = quotient;
    end
  end

  assign delta = path_negative ? -signed'({2'b0, magnitude}) : signed'({2'b0, magnitude});
  assign grid  = signed'({1'b0, path_atom, 8'd0}) - 16'sd16256 + (delta >>> 6);

  // Multiplier: u times the ratio, most significant ratio bit first. The ratio read
  // holds the path's entry from the load step on, since the index stays put until the
  // record is out.
  logic multiply_clk;

  aoa_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((state == SQUINT_SCALE) | (state == SQUINT_MULTIPLY)),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  // The ratio bit of each step is registered one step ahead, which takes the bit select
  // out of the adder's path.
  logic multiplier_bit;

  always_ff @(posedge multiply_clk) begin
    if (state == SQUINT_SCALE) begin
      direction      <= grid;
      product        <= '0;
      multiplier_bit <= ratio_rdata[15];
    end else begin
      product        <= (product <<< 1) + (multiplier_bit ? 33'(direction) : 33'sd0);
      multiplier_bit <= ratio_rdata[4'd14 - step];
    end
  end

  // Angle, clamped to plus and minus one
  logic signed [17:0] scaled;
  logic signed [15:0] angle;

  assign scaled = 18'(product >>> 15);

  always_comb begin
    if (~path_valid) begin
      angle = 16'sd0;
    end else if (scaled > 18'sd16384) begin
      angle = 16'sd16384;
    end else if (scaled < -18'sd16384) begin
      angle = -16'sd16384;
    end else begin
      angle = 16'(scaled);
    end
  end

  // Angle of each path, stored until the pair's records are offered
  logic [7:0][15:0] held_angle;
  logic [15:0]      sel_angle;

  for (genvar p = 0; p < 8; p++) begin : g_angle
    logic angle_clk;

    aoa_clock_gate u_angle_gate (
      .clk         (clk),
      .enable      ((state == SQUINT_STORE) & path_select[p]),
      .test_enable (scan_en),
      .gated_clk   (angle_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge angle_clk) begin
      stored <= angle;
    end

    assign held_angle[p] = stored;
  end

  always_comb begin
    sel_angle = '0;
    for (int p = 0; p < 8; p++) begin
      sel_angle = sel_angle | ({16{path_select[p]}} & held_angle[p]);
    end
  end

  // Record output
  logic record_free;
  logic emit;
  logic record_clk;

  assign record_free = ~rec_valid | rec_ready;
  assign emit        = (state == SQUINT_EMIT) & record_free;

  aoa_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= {held_occasion, held_ue, problem, held_k, index, sel_valid, 2'b00,
                 sel_angle, sel_gain_q, sel_gain_i};
    rec_last <= (path == 3'd7);
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= SQUINT_IDLE;
      rec_valid   <= 1'b0;
      path        <= 3'd0;
      path_select <= 8'd1;
      step        <= 4'd0;
    end else begin
      if (record_free) begin
        rec_valid <= emit;
      end
      case (state)
        SQUINT_IDLE: begin
          if (take) begin
            state       <= SQUINT_SELECT;
            path        <= 3'd0;
            path_select <= 8'd1;
          end
        end
        SQUINT_SELECT: begin
          state <= SQUINT_LOAD;
        end
        SQUINT_LOAD: begin
          state <= SQUINT_NEGATE;
          step  <= 4'd0;
        end
        SQUINT_NEGATE: begin
          state <= SQUINT_DIVIDE;
        end
        SQUINT_DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'(QUOTIENT_BITS - 1)) begin
            state <= SQUINT_SCALE;
          end
        end
        SQUINT_SCALE: begin
          state <= SQUINT_MULTIPLY;
          step  <= 4'd0;
        end
        SQUINT_MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= SQUINT_STORE;
          end
        end
        SQUINT_STORE: begin
          path        <= path + 3'd1;
          path_select <= {path_select[6:0], path_select[7]};
          if (path == 3'd7) begin
            state <= SQUINT_EMIT;
          end else begin
            state <= SQUINT_SELECT;
          end
        end
        SQUINT_EMIT: begin
          if (record_free) begin
            path        <= path + 3'd1;
            path_select <= {path_select[6:0], path_select[7]};
            if (path == 3'd7) begin
              state <= SQUINT_DRAIN;
            end
          end
        end
        SQUINT_DRAIN: begin
          if (rec_ready) begin
            state <= SQUINT_IDLE;
          end
        end
        default: begin
          state <= SQUINT_IDLE;
        end
      endcase
    end
  end

endmodule
