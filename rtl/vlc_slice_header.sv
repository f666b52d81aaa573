module vlc_slice_header (
  input  logic        clk,
  input  logic        rst,

  input  logic        sh_start,
  input  logic [15:0] first_mb,
  input  logic        p_slice,
  input  logic        idr,
  input  logic [7:0]  frame_num,
  input  logic [7:0]  poc_lsb,
  input  logic [7:0]  idr_pic_id,
  input  logic [5:0]  slice_qp,

  output logic        sh_valid,
  input  logic        sh_ready,
  output logic [63:0] sh_data,
  output logic [6:0]  sh_bits,
  output logic        sh_last
);

  typedef enum logic [2:0] {
    DONE,
    FIRST_MB,
    TYPE_FRAME,
    IDR_ID,
    POC_FLAGS,
    QP_DELTA
  } step_t;

  step_t       step;
  logic        hold_p;
  logic        hold_idr;
  logic [7:0]  hold_frame_num;
  logic [7:0]  hold_poc_lsb;
  logic [16:0] first_value;
  logic [4:0]  first_msb;
  logic [8:0]  idr_value;
  logic [3:0]  idr_msb;
  logic [5:0]  qp_value;
  logic [2:0]  qp_msb;

  // ue(v) codes are taken apart at the start as codeNum + 1 and the place of
  // its leading one; the chunk steps then only shift

  logic [16:0] start_first_value;
  logic [8:0]  start_idr_value;
  logic [6:0]  qp_delta;
  logic [5:0]  start_qp_value;

  always_comb begin
    start_first_value = {1'b0, first_mb} + 17'd1;
    start_idr_value = {1'b0, idr_pic_id} + 9'd1;

    // slice_qp_delta as se(v): codeNum 2k - 1 for k > 0, -2k otherwise
    qp_delta = {1'b0, slice_qp} - 7'd26;
    if (qp_delta[6] || qp_delta == 7'd0) begin
      start_qp_value = 6'((7'd0 - qp_delta) << 1) + 6'd1;
    end else begin
      start_qp_value = 6'(qp_delta << 1);
    end
  end

  always_ff @(posedge clk) begin
    if (sh_start) begin
      hold_p <= p_slice;
      hold_idr <= idr;
      hold_frame_num <= frame_num;
      hold_poc_lsb <= poc_lsb;
      first_value <= start_first_value;
      idr_value <= start_idr_value;
      qp_value <= start_qp_value;
      first_msb <= 5'd0;
      idr_msb <= 4'd0;
      qp_msb <= 3'd0;
      for (int i = 0; i < 17; i++) begin
        if (start_first_value[i]) begin
          first_msb <= 5'(i);
        end
      end
      for (int i = 0; i < 9; i++) begin
        if (start_idr_value[i]) begin
          idr_msb <= 4'(i);
        end
      end
      for (int i = 0; i < 6; i++) begin
        if (start_qp_value[i]) begin
          qp_msb <= 3'(i);
        end
      end
    end
  end

  logic [16:0] code_value;
  logic [4:0]  code_msb;
  logic [63:0] ue_data;
  logic [6:0]  ue_bits;

  always_comb begin
    case (step)
      IDR_ID: begin
        code_value = {8'd0, idr_value};
        code_msb = {1'b0, idr_msb};
      end
      QP_DELTA: begin
        code_value = {11'd0, qp_value};
        code_msb = {2'b00, qp_msb};
      end
      default: begin
        code_value = first_value;
        code_msb = first_msb;
      end
    endcase
    ue_data = {47'd0, code_value} << (6'd63 - {code_msb, 1'b0});
    ue_bits = 7'({code_msb, 1'b1});
  end

  // one chunk per step

  logic [63:0] next_data;
  logic [6:0]  next_bits;
  logic        next_last;
  step_t       next_step;

  always_comb begin
    next_data = ue_data;
    next_bits = ue_bits;
    next_last = 1'b0;
    next_step = DONE;
    case (step)
      FIRST_MB: begin
        next_step = TYPE_FRAME;
      end
      TYPE_FRAME: begin
        // slice_type 5 or 7, pic_parameter_set_id 0, frame_num
        if (hold_p) begin
          next_data = {5'b00110, 1'b1, hold_frame_num, 50'd0};
          next_bits = 7'd14;
        end else begin
          next_data = {7'b0001000, 1'b1, hold_frame_num, 48'd0};
          next_bits = 7'd16;
        end
        next_step = hold_idr ? IDR_ID : POC_FLAGS;
      end
      IDR_ID: begin
        next_step = POC_FLAGS;
      end
      POC_FLAGS: begin
        // pic_order_cnt_lsb, then zero flags: two in a P slice and two or one of
        // dec_ref_pic_marking
        next_data = {hold_poc_lsb, 56'd0};
        next_bits = 7'd8 + (hold_p ? 7'd2 : 7'd0) + (hold_idr ? 7'd2 : 7'd1);
        next_step = QP_DELTA;
      end
      QP_DELTA: begin
        next_last = 1'b1;
      end
      default: ;
    endcase
  end

  logic advance;
  assign advance = (step != DONE) && (!sh_valid || sh_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= DONE;
      sh_valid <= 1'b0;
    end else if (sh_start) begin
      step <= FIRST_MB;
      sh_valid <= 1'b0;
    end else begin
      if (advance) begin
        step <= next_step;
        sh_valid <= 1'b1;
      end else if (sh_ready) begin
        sh_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sh_data <= next_data;
      sh_bits <= next_bits;
      sh_last <= next_last;
    end
  end

endmodule
