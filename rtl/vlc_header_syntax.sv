module vlc_header_syntax (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic [3:0]       step,
  input  logic [2:0]       kind,
  input  logic             p_picture,
  input  logic [1:0]       i16_mode,
  input  logic [1:0]       chroma_mode,
  input  logic [5:0]       cbp,
  input  logic [5:0]       qp,
  input  logic [5:0]       qp_predicted,
  input  logic             sends_delta,
  input  logic             stale,
  input  logic             skip_match,
  input  logic [1:0][31:0] mode_bits,
  input  logic [1:0][5:0]  mode_length,
  input  logic [3:0]       mvd_valid,
  input  logic [3:0][15:0] mvd_x,
  input  logic [3:0][15:0] mvd_y,
  input  logic             accept,
  output logic             element_valid,
  output logic [1:0][31:0] element_value,
  output logic [1:0]       element_ue,
  output logic [1:0][5:0]  element_length,
  output logic             element_last
);

  localparam int TYPE = 0;
  localparam int MODES = 1;
  localparam int CHROMA = 2;
  localparam int MVD = 3;
  localparam int TAIL = 7;

  // coded_block_pattern to codeNum, Table 9-4
  function automatic logic [5:0] cbp_code(input logic [5:0] pattern, input logic intra);
    logic [5:0] code;
    case (pattern)
      6'd0:  code = intra ? 6'd3 : 6'd0;
      6'd1:  code = intra ? 6'd29 : 6'd2;
      6'd2:  code = intra ? 6'd30 : 6'd3;
      6'd3:  code = intra ? 6'd17 : 6'd7;
      6'd4:  code = intra ? 6'd31 : 6'd4;
      6'd5:  code = intra ? 6'd18 : 6'd8;
      6'd6:  code = intra ? 6'd37 : 6'd17;
      6'd7:  code = intra ? 6'd8 : 6'd13;
      6'd8:  code = intra ? 6'd32 : 6'd5;
      6'd9:  code = intra ? 6'd38 : 6'd18;
      6'd10: code = intra ? 6'd19 : 6'd9;
      6'd11: code = intra ? 6'd9 : 6'd14;
      6'd12: code = intra ? 6'd20 : 6'd10;
      6'd13: code = intra ? 6'd10 : 6'd15;
      6'd14: code = intra ? 6'd11 : 6'd16;
      6'd15: code = intra ? 6'd2 : 6'd11;
      6'd16: code = intra ? 6'd16 : 6'd1;
      6'd17: code = intra ? 6'd33 : 6'd32;
      6'd18: code = intra ? 6'd34 : 6'd33;
      6'd19: code = intra ? 6'd21 : 6'd36;
      6'd20: code = intra ? 6'd35 : 6'd34;
      6'd21: code = intra ? 6'd22 : 6'd37;
      6'd22: code = intra ? 6'd39 : 6'd44;
      6'd23: code = intra ? 6'd4 : 6'd40;
      6'd24: code = intra ? 6'd36 : 6'd35;
      6'd25: code = intra ? 6'd40 : 6'd45;
      6'd26: code = intra ? 6'd23 : 6'd38;
      6'd27: code = intra ? 6'd5 : 6'd41;
      6'd28: code = intra ? 6'd24 : 6'd39;
      6'd29: code = intra ? 6'd6 : 6'd42;
      6'd30: code = intra ? 6'd7 : 6'd43;
      6'd31: code = intra ? 6'd1 : 6'd19;
      6'd32: code = intra ? 6'd41 : 6'd6;
      6'd33: code = intra ? 6'd42 : 6'd24;
      6'd34: code = intra ? 6'd43 : 6'd25;
      6'd35: code = intra ? 6'd25 : 6'd20;
      6'd36: code = intra ? 6'd44 : 6'd26;
      6'd37: code = intra ? 6'd26 : 6'd21;
      6'd38: code = intra ? 6'd46 : 6'd46;
      6'd39: code = intra ? 6'd12 : 6'd28;
      6'd40: code = intra ? 6'd45 : 6'd27;
      6'd41: code = intra ? 6'd47 : 6'd47;
      6'd42: code = intra ? 6'd27 : 6'd22;
      6'd43: code = intra ? 6'd13 : 6'd29;
      6'd44: code = intra ? 6'd28 : 6'd23;
      6'd45: code = intra ? 6'd14 : 6'd30;
      6'd46: code = intra ? 6'd15 : 6'd31;
      6'd47: code = intra ? 6'd0 : 6'd12;
      default: code = 6'd0;
    endcase
    cbp_code = code;
  endfunction

  // codeNum + 1 of the short elements, from registers that hold for the macroblock
  logic [4:0] type_number;
  logic [6:0] delta;
  logic [6:0] delta_wrapped;
  logic [5:0] delta_size;

  always_comb begin
    case (kind)
      3'd0: type_number = 5'd0;
      3'd1: type_number = 5'd1 + {3'd0, i16_mode} + {1'd0, cbp[5:4], 2'd0} + (cbp[3:0] != 4'd0 ? 5'd12 : 5'd0);
      3'd3: type_number = 5'd1;
      3'd4: type_number = 5'd2;
      3'd5: type_number = 5'd3;
      default: type_number = 5'd0;
    endcase
    if (p_picture && kind <= 3'd1) begin
      type_number = type_number + 5'd5;
    end
  end

  assign delta = {1'b0, qp} - {1'b0, qp_predicted};
  assign delta_wrapped = $signed(delta) > 7'sd25 ? delta - 7'd52
                       : $signed(delta) < -7'sd26 ? delta + 7'd52
                       : delta;
  assign delta_size = delta_wrapped[6] ? 6'(-delta_wrapped) : delta_wrapped[5:0];

  logic [5:0] type_code;
  logic [2:0] chroma_code;
  logic [6:0] cbp_value;
  logic [6:0] delta_value;

  always_ff @(posedge clk) begin
    type_code <= {1'b0, type_number} + 6'd1;
    chroma_code <= {1'b0, chroma_mode} + 3'd1;
    cbp_value <= {1'b0, cbp_code(cbp, kind == 3'd0)} + 7'd1;
    delta_value <= {delta_size, delta_wrapped[6] || delta_wrapped == 7'd0};
  end

  // elements in syntax order, each one or two fields
  logic [7:0]            present;
  logic                  open;
  logic [7:0]            ready;
  logic [7:0]            pending;
  logic [7:0]            pick;
  logic [7:0][1:0][31:0] slot_value;
  logic [7:0][1:0]       slot_ue;
  logic [7:0][1:0][5:0]  slot_length;

  always_comb begin
    case (kind)
      3'd0: present = 8'b1000_0111;
      3'd1: present = 8'b1000_0101;
      3'd3, 3'd4: present = 8'b1001_1001;
      3'd5: present = 8'b1111_1001;
      default: present = 8'b1000_1001;
    endcase
  end

  // Nothing goes out before stale is known at step 6, and nothing after it
  // when set. Only intra macroblocks are stale, and they send no mvd.
  // P_Skip waits for its prediction at step 8.
  assign open = step >= 4'd6 && !stale;
  assign ready[TYPE] = open && (kind != 3'd6 || step >= 4'd9);
  assign ready[MODES] = open && step >= 4'd7;
  assign ready[CHROMA] = open;
  assign ready[MVD +: 4] = mvd_valid;
  assign ready[TAIL] = open;

  // P_8x8 appends four sub_mb_type ue(0)
  assign slot_value[TYPE] = {kind == 3'd5 ? 32'hF : 32'd0, 26'd0, type_code};
  assign slot_ue[TYPE] = 2'b01;
  assign slot_length[TYPE] = {kind == 3'd5 ? 6'd4 : 6'd0, 6'd0};

  assign slot_value[MODES] = {mode_bits[1], mode_bits[0]};
  assign slot_ue[MODES] = 2'b00;
  assign slot_length[MODES] = {mode_length[1], mode_length[0]};

  assign slot_value[CHROMA] = {32'd0, 29'd0, chroma_code};
  assign slot_ue[CHROMA] = 2'b01;
  assign slot_length[CHROMA] = '0;

  for (genvar p = 0; p < 4; p++) begin : g_mvd
    assign slot_value[MVD + p] = {16'd0, mvd_y[p], 16'd0, mvd_x[p]};
    assign slot_ue[MVD + p] = 2'b11;
    assign slot_length[MVD + p] = '0;
  end

  // Intra16x16 sends no coded_block_pattern, so its tail is mb_qp_delta alone
  assign slot_value[TAIL][0] = kind == 3'd1 ? 32'd0 : {25'd0, cbp_value};
  assign slot_ue[TAIL][0] = kind != 3'd1;
  assign slot_length[TAIL][0] = 6'd0;
  assign slot_value[TAIL][1] = sends_delta ? {25'd0, delta_value} : 32'd0;
  assign slot_ue[TAIL][1] = sends_delta;
  assign slot_length[TAIL][1] = 6'd0;

  assign pick = pending & (~pending + 8'd1);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= 8'd0;
    end else if (step == 4'd4) begin
      pending <= present;
    end else if (step == 4'd8 && kind == 3'd6 && skip_match) begin
      pending <= 8'd0;
    end else if (accept && (pick & ready) != 8'd0) begin
      pending <= pending & ~pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      element_valid <= 1'b0;
    end else if (accept) begin
      element_valid <= (pick & ready) != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      element_value <= '0;
      element_ue <= '0;
      element_length <= '0;
      for (int s = 0; s < 8; s++) begin
        if (pick[s]) begin
          element_value <= slot_value[s];
          element_ue <= slot_ue[s];
          element_length <= slot_length[s];
        end
      end
      element_last <= pick[TAIL];
    end
  end

endmodule
