module vlc_regs (
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        cfg_req,
  input  logic        cfg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        snap_valid,
  output logic [11:0] snap_mtu,
  output logic [8:0]  snap_width,
  output logic [8:0]  snap_height,
  input  logic        snap_loading,

  input  logic        count_valid,
  input  logic [5:0]  count_commit,
  input  logic [5:0]  count_slice,
  input  logic [5:0]  count_redo,
  input  logic [5:0]  count_oversize,
  input  logic        count_level_err,
  input  logic        count_format_err
);

  localparam logic [31:0] BLOCK_ID = 32'h4256_4C43;
  localparam logic [11:0] MTU_MIN = 12'd512;
  localparam logic [11:0] MTU_MAX = 12'd3500;

  localparam logic [13:0] WORD_ID = 14'd0;
  localparam logic [13:0] WORD_MTU = 14'd1;
  localparam logic [13:0] WORD_PIC_SIZE = 14'd2;
  localparam logic [13:0] WORD_APPLY = 14'd3;
  localparam logic [13:0] WORD_STATUS = 14'd4;
  localparam logic [13:0] WORD_SLICE_COUNT = 14'd5;
  localparam logic [13:0] WORD_MB_COUNT = 14'd6;
  localparam logic [13:0] WORD_REDO_COUNT = 14'd7;
  localparam logic [13:0] WORD_OVERSIZE_COUNT = 14'd8;

  function automatic logic [8:0] clamp_mbs(input logic [8:0] value);
    if (value == 9'd0) begin
      return 9'd1;
    end else if (value > 9'd256) begin
      return 9'd256;
    end
    return value;
  endfunction

  logic [13:0] word;
  logic        write;

  logic [11:0] mtu;
  logic [8:0]  width_mbs;
  logic [8:0]  height_mbs;
  logic [11:0] mtu_written;

  logic        apply_write;
  logic        apply_pending;
  logic [11:0] staged_mtu;
  logic [8:0]  staged_width;
  logic [8:0]  staged_height;

  logic [2:0]  status;
  logic [2:0]  status_set;
  logic [2:0]  status_clear;

  logic [31:0] slice_count;
  logic [31:0] mb_count;
  logic [31:0] redo_count;
  logic [31:0] oversize_count;

  logic [31:0] read_value;
  logic        ack_q;
  logic [31:0] read_data;

  assign word = cfg_addr[15:2];
  assign write = cfg_req & cfg_we;

  // size registers
  always_comb begin
    if (cfg_wdata[11:0] < MTU_MIN) begin
      mtu_written = MTU_MIN;
    end else if (cfg_wdata[11:0] > MTU_MAX) begin
      mtu_written = MTU_MAX;
    end else begin
      mtu_written = cfg_wdata[11:0];
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      mtu <= 12'd1400;
      width_mbs <= 9'd120;
      height_mbs <= 9'd68;
    end else if (write && word == WORD_MTU) begin
      mtu <= mtu_written;
    end else if (write && word == WORD_PIC_SIZE) begin
      width_mbs <= clamp_mbs(cfg_wdata[8:0]);
      height_mbs <= clamp_mbs(cfg_wdata[24:16]);
    end
  end

  // snapshot
  // an APPLY that arrives while the core copies the snapshot is staged and
  // copied when the load ends, so a load never takes fields of two
  // snapshots. The snapshot has no reset and also holds in reset, since a
  // copy can still be under way when sys_rst asserts.
  assign apply_write = write && word == WORD_APPLY && cfg_wdata[0];

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      snap_valid <= 1'b0;
      apply_pending <= 1'b0;
    end else if (snap_loading) begin
      apply_pending <= apply_pending | apply_write;
    end else begin
      snap_valid <= snap_valid | apply_write | apply_pending;
      apply_pending <= 1'b0;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (apply_write && snap_loading) begin
      staged_mtu <= mtu;
      staged_width <= width_mbs;
      staged_height <= height_mbs;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (!sys_rst && !snap_loading) begin
      if (apply_write) begin
        snap_mtu <= mtu;
        snap_width <= width_mbs;
        snap_height <= height_mbs;
      end else if (apply_pending) begin
        snap_mtu <= staged_mtu;
        snap_width <= staged_width;
        snap_height <= staged_height;
      end
    end
  end

  // status and counters
  assign status_set = {count_format_err, count_oversize != 6'd0, count_level_err} & {3{count_valid}};
  assign status_clear = (write && word == WORD_STATUS) ? cfg_wdata[2:0] : 3'd0;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      status <= 3'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      slice_count <= 32'd0;
      mb_count <= 32'd0;
      redo_count <= 32'd0;
      oversize_count <= 32'd0;
    end else if (count_valid) begin
      slice_count <= slice_count + 32'(count_slice);
      mb_count <= mb_count + 32'(count_commit);
      redo_count <= redo_count + 32'(count_redo);
      oversize_count <= oversize_count + 32'(count_oversize);
    end
  end

  // read and acknowledge
  always_comb begin
    case (word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_MTU: read_value = {20'd0, mtu};
      WORD_PIC_SIZE: read_value = {7'd0, height_mbs, 7'd0, width_mbs};
      WORD_APPLY: read_value = {30'd0, snap_loading, snap_valid};
      WORD_STATUS: read_value = {29'd0, status};
      WORD_SLICE_COUNT: read_value = slice_count;
      WORD_MB_COUNT: read_value = mb_count;
      WORD_REDO_COUNT: read_value = redo_count;
      WORD_OVERSIZE_COUNT: read_value = oversize_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      ack_q <= 1'b0;
      read_data <= 32'd0;
    end else begin
      ack_q <= cfg_req;
      read_data <= (cfg_req && !cfg_we) ? read_value : 32'd0;
    end
  end

  // the acknowledge is masked from the edge where sys_rst asserts, because
  // an access taken in that edge is lost with the registers
  assign cfg_ack = ack_q & ~sys_rst;
  assign cfg_rdata = sys_rst ? 32'd0 : read_data;

endmodule
