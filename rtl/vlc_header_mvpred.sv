module vlc_header_mvpred (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       step,
  input  logic [2:0]       kind,
  input  logic [3:0]       avail,
  input  logic             left_intra,
  input  logic [1:0][25:0] left_mv,
  input  logic             above_intra,
  input  logic [1:0][25:0] above_mv,
  input  logic             above_right_intra,
  input  logic [25:0]      above_right_mv,
  input  logic             above_left_intra,
  input  logic [25:0]      above_left_mv,
  input  logic [3:0][25:0] mv,
  output logic [3:0]       mvd_valid,
  output logic [3:0][15:0] mvd_x,
  output logic [3:0][15:0] mvd_y,
  output logic             skip_match
);

  // a motion vector is {mvy[11:0], mvx[13:0]}; a candidate adds a
  // refIdx-is-0 flag above it and has a zero vector otherwise
  localparam logic [1:0] BY_MEDIAN = 2'd0;
  localparam logic [1:0] BY_A = 2'd1;
  localparam logic [1:0] BY_B = 2'd2;
  localparam logic [1:0] BY_C = 2'd3;

  function automatic logic [26:0] neighbour(input logic        available,
                                            input logic        intra,
                                            input logic [25:0] motion);
    logic inter;
    inter = available && !intra;
    neighbour = {inter, inter ? motion : 26'd0};
  endfunction

  function automatic logic [26:0] earlier(input logic [25:0] motion);
    earlier = {1'b1, motion};
  endfunction

  logic [26:0] left_top;
  logic [26:0] left_bottom;
  logic [26:0] above_left_half;
  logic [26:0] above_right_half;
  logic [26:0] above_right;
  logic [26:0] above_left;

  assign left_top = neighbour(avail[3], left_intra, left_mv[0]);
  assign left_bottom = neighbour(avail[3], left_intra, left_mv[1]);
  assign above_left_half = neighbour(avail[2], above_intra, above_mv[0]);
  assign above_right_half = neighbour(avail[2], above_intra, above_mv[1]);
  assign above_right = neighbour(avail[1], above_right_intra, above_right_mv);
  assign above_left = neighbour(avail[0], above_left_intra, above_left_mv);

  // stage 1: neighbours A, B, C and D of partition step - 5
  logic [1:0]  part;
  logic [26:0] cand_a;
  logic [26:0] cand_b;
  logic [26:0] cand_c;
  logic [26:0] cand_d;
  logic        has_c;
  logic [1:0]  direction;
  logic        skip_zero;

  assign part = 2'(step - 4'd5);

  always_comb begin
    cand_a = left_top;
    cand_b = above_left_half;
    cand_c = above_right;
    has_c = avail[1];
    cand_d = above_left;
    direction = BY_MEDIAN;
    case (kind)
      3'd3: begin
        if (part == 2'd0) begin
          direction = BY_B;
        end else begin
          cand_a = left_bottom;
          cand_b = earlier(mv[0]);
          has_c = 1'b0;
          cand_d = left_top;
          direction = BY_A;
        end
      end
      3'd4: begin
        if (part == 2'd0) begin
          cand_c = above_right_half;
          has_c = avail[2];
          direction = BY_A;
        end else begin
          cand_a = earlier(mv[0]);
          cand_b = above_right_half;
          cand_d = above_left_half;
          direction = BY_C;
        end
      end
      3'd5: begin
        case (part)
          2'd0: begin
            cand_c = above_right_half;
            has_c = avail[2];
          end
          2'd1: begin
            cand_a = earlier(mv[0]);
            cand_b = above_right_half;
            cand_d = above_left_half;
          end
          2'd2: begin
            cand_a = left_bottom;
            cand_b = earlier(mv[0]);
            cand_c = earlier(mv[1]);
            has_c = 1'b1;
            cand_d = left_top;
          end
          default: begin
            cand_a = earlier(mv[2]);
            cand_b = earlier(mv[1]);
            has_c = 1'b0;
            cand_d = earlier(mv[0]);
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // P_Skip is 0 when A or B is missing or either is a zero vector with refIdx 0
  assign skip_zero = !avail[3] || !avail[2]
                  || left_top == {1'b1, 26'd0}
                  || above_left_half == {1'b1, 26'd0};

  // The rule of clause 8.4.1.3.1 that copies A into B and C when both are
  // missing is left out. With refIdx always 0 it gives the same prediction as
  // the single-match rule (A inter) or the median of zeros (A intra).
  logic [26:0] s1_a;
  logic [26:0] s1_b;
  logic [26:0] s1_c;
  logic [1:0]  s1_direction;
  logic [1:0]  s1_part;
  logic [25:0] s1_own;
  logic        s1_skip_zero;

  always_ff @(posedge clk) begin
    s1_a <= cand_a;
    s1_b <= cand_b;
    s1_c <= has_c ? cand_c : cand_d;
    s1_direction <= direction;
    s1_part <= part;
    s1_own <= mv[part];
    s1_skip_zero <= skip_zero;
  end

  // stage 2: comparisons for the median
  function automatic logic [2:0] order(input logic signed [13:0] a,
                                       input logic signed [13:0] b,
                                       input logic signed [13:0] c);
    order = {a >= b, b >= c, a >= c};
  endfunction

  logic [25:0] s2_a;
  logic [25:0] s2_b;
  logic [25:0] s2_c;
  logic [2:0]  s2_refs;
  logic [2:0]  s2_order_x;
  logic [2:0]  s2_order_y;
  logic [1:0]  s2_direction;
  logic [1:0]  s2_part;
  logic [25:0] s2_own;
  logic        s2_skip_zero;

  always_ff @(posedge clk) begin
    s2_a <= s1_a[25:0];
    s2_b <= s1_b[25:0];
    s2_c <= s1_c[25:0];
    s2_refs <= {s1_a[26], s1_b[26], s1_c[26]};
    s2_order_x <= order(s1_a[13:0], s1_b[13:0], s1_c[13:0]);
    s2_order_y <= order({{2{s1_a[25]}}, s1_a[25:14]}, {{2{s1_b[25]}}, s1_b[25:14]}, {{2{s1_c[25]}}, s1_c[25:14]});
    s2_direction <= s1_direction;
    s2_part <= s1_part;
    s2_own <= s1_own;
    s2_skip_zero <= s1_skip_zero;
  end

  // stage 3: prediction, clause 8.4.1.3
  function automatic logic [1:0] median_of(input logic [2:0] flags);
    if (flags[2]) begin
      median_of = flags[1] ? 2'd1 : flags[0] ? 2'd2 : 2'd0;
    end else begin
      median_of = flags[0] ? 2'd0 : flags[1] ? 2'd2 : 2'd1;
    end
  endfunction

  logic [1:0]  pick_x;
  logic [1:0]  pick_y;
  logic [25:0] median;
  logic [25:0] predicted;

  assign pick_x = median_of(s2_order_x);
  assign pick_y = median_of(s2_order_y);
  assign median[13:0] = pick_x == 2'd0 ? s2_a[13:0] : pick_x == 2'd1 ? s2_b[13:0] : s2_c[13:0];
  assign median[25:14] = pick_y == 2'd0 ? s2_a[25:14] : pick_y == 2'd1 ? s2_b[25:14] : s2_c[25:14];

  always_comb begin
    if (s2_direction == BY_A && s2_refs[2]) begin
      predicted = s2_a;
    end else if (s2_direction == BY_B && s2_refs[1]) begin
      predicted = s2_b;
    end else if (s2_direction == BY_C && s2_refs[0]) begin
      predicted = s2_c;
    end else if (s2_refs == 3'b100) begin
      predicted = s2_a;
    end else if (s2_refs == 3'b010) begin
      predicted = s2_b;
    end else if (s2_refs == 3'b001) begin
      predicted = s2_c;
    end else begin
      predicted = median;
    end
  end

  logic [25:0] s3_predicted;
  logic [1:0]  s3_part;
  logic [25:0] s3_own;
  logic        s3_skip_zero;

  always_ff @(posedge clk) begin
    s3_predicted <= predicted;
    s3_part <= s2_part;
    s3_own <= s2_own;
    s3_skip_zero <= s2_skip_zero;
  end

  // partition 0 sits in stage 3 at step 8
  assign skip_match = s3_own == (s3_skip_zero ? 26'd0 : s3_predicted);

  // stage 4: mvd as codeNum + 1 of se(v), that is {|mvd|, mvd <= 0}
  logic [14:0] diff_x;
  logic [14:0] back_x;
  logic [12:0] diff_y;
  logic [12:0] back_y;
  logic [14:0] size_x;
  logic [12:0] size_y;

  assign diff_x = {s3_own[13], s3_own[13:0]} - {s3_predicted[13], s3_predicted[13:0]};
  assign back_x = {s3_predicted[13], s3_predicted[13:0]} - {s3_own[13], s3_own[13:0]};
  assign diff_y = {s3_own[25], s3_own[25:14]} - {s3_predicted[25], s3_predicted[25:14]};
  assign back_y = {s3_predicted[25], s3_predicted[25:14]} - {s3_own[25], s3_own[25:14]};
  assign size_x = diff_x[14] ? back_x : diff_x;
  assign size_y = diff_y[12] ? back_y : diff_y;

  always_ff @(posedge clk) begin
    if (rst || step == 4'd1) begin
      mvd_valid <= 4'd0;
    end else if (step >= 4'd8 && step <= 4'd11) begin
      mvd_valid[s3_part] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step >= 4'd8 && step <= 4'd11) begin
      mvd_x[s3_part] <= {size_x, diff_x[14] || diff_x == 15'd0};
      mvd_y[s3_part] <= {2'd0, size_y, diff_y[12] || diff_y == 13'd0};
    end
  end

endmodule
