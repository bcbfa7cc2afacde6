module mfsr_part #(
  parameter int CANDIDATES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         px_valid,
  input  logic [127:0] px_data,
  input  logic [11:0]  px_tag,
  output logic         px_credit,

  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_data,
  output logic         blk_last,
  output logic [16:0]  blk_tag,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [8:0]   cfg_data,

  output logic         stat_band_done,
  output logic         stat_frame_done
);

  logic         rst_n_part;
  logic         px_valid_q;
  logic [127:0] px_data_q;
  logic [11:0]  px_tag_q;
  logic         cfg_valid_q;
  logic [5:0]   cfg_addr_q;
  logic [8:0]   cfg_data_q;

  logic         frame_start;
  logic         frame_open;
  logic [191:0] cfg_table;
  logic [5:0]   cfg_base_weight;
  logic [2:0]   cfg_sad_shift;
  logic [8:0]   cfg_bands;

  logic         wr_valid;
  logic         wr_ready;
  logic         wr_cur;
  logic         wr_ref;
  logic [1:0]   wr_slot;
  logic [7:0]   wr_addr;
  logic [15:0]  wr_seq;
  logic [127:0] wr_data;
  logic [15:0]  released_current;
  logic [47:0]  released_band;
  logic [26:0]  released_count;
  logic [15:0]  cur_wr_count;
  logic [15:0]  ref_wr_count0;
  logic [15:0]  ref_wr_count1;

  logic         sweep_read;
  logic [1:0]   sweep_refs;
  logic [7:0]   sweep_pair;
  logic         sweep_odd;
  logic         current_read;
  logic [7:0]   current_address;
  logic         current_valid;
  logic [127:0] current_word;
  logic [1:0]   column_take;
  logic [191:0] sweep_column0;
  logic [191:0] sweep_column1;

  logic                     window_shift;
  logic                     window_down;
  logic                     window_left;
  logic [3:0]               window_row;
  logic                     window_lower;
  logic                     window_first_band;
  logic                     window_last_band;
  logic [1:0]               window_slot;
  logic [1:0]               window_refs;
  logic [CANDIDATES-1:0]    lane_candidate;
  logic                     lane_first;
  logic [9*CANDIDATES-1:0]  lane_rank;
  logic [10*CANDIDATES-1:0] lane_vector;
  logic [127:0]             search_block;
  logic [21*CANDIDATES-1:0] lane_minimum_key;
  logic [10*CANDIDATES-1:0] lane_minimum_vector;

  logic                desc_valid;
  logic                desc_ready;
  logic [9:0]          desc_row;
  logic [6:0]          desc_col;
  logic                desc_first_band;
  logic                desc_last_band;
  logic [1:0]          desc_ref_valid;
  logic [5:0]          desc_slot;
  logic [7:0]          desc_cur_base;
  logic [15:0]         desc_cur_seq;
  logic [127:0]        desc_cur_block;
  logic signed [4:0]   desc_mv0_y;
  logic signed [4:0]   desc_mv0_x;
  logic [11:0]         desc_sad0;
  logic signed [4:0]   desc_mv1_y;
  logic signed [4:0]   desc_mv1_x;
  logic [11:0]         desc_sad1;

  logic         rd_valid;
  logic         rd_ready;
  logic         rd_cur;
  logic         rd_ref;
  logic [5:0]   rd_slot;
  logic [7:0]   rd_addr;
  logic         rsp_valid;
  logic [383:0] rsp_data;
  logic         refine_done;
  logic         fuse_done;
  logic         pipe_idle;

  logic         cur_release_valid;
  logic [15:0]  cur_release_next;
  logic         ref_release_valid;
  logic [1:0]   ref_release_slot;
  logic [15:0]  ref_release_band;
  logic [8:0]   ref_release_count;

  logic         refine_start;
  logic [11:0]  integer_sad0;
  logic [11:0]  integer_sad1;
  logic [127:0] refine_block;
  logic         candidate_valid;
  logic [2:0]   candidate_step;
  logic [1:0]   candidate_row;
  logic [1:0]   candidate_skip;
  logic [31:0]  patch0;
  logic [31:0]  patch1;
  logic         refine_result;
  logic signed [1:0] final_dy0;
  logic signed [1:0] final_dx0;
  logic signed [1:0] final_dy1;
  logic signed [1:0] final_dx1;
  logic [11:0]  final_sad0;
  logic [11:0]  final_sad1;
  logic         fuse_start;
  logic [1:0]   fuse_ref_valid;
  logic         weights_ready;
  logic         pixel_valid;
  logic         pixel_last;
  logic [15:0]  base_pixels;
  logic [15:0]  aligned0_pixels;
  logic [15:0]  aligned1_pixels;
  logic         write_valid;
  logic         write_last;
  logic [15:0]  write_data;
  logic [9:0]   block_row;
  logic [6:0]   block_col;
  logic         block_last_band;
  logic         buffer_free;

  // port registers
  // test_mode and scan_en stay unregistered because a registered copy would be shifted along the chain
  always_ff @(posedge clk) begin
    rst_n_part <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_part) begin
      px_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      px_valid_q <= px_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    px_data_q <= px_data;
    px_tag_q <= px_tag;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign scan_out = '0;

  part_cfg u_part_cfg (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .cfg_valid       (cfg_valid_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_data        (cfg_data_q),
    .frame_start     (frame_start),
    .frame_open      (frame_open),
    .cfg_table       (cfg_table),
    .cfg_base_weight (cfg_base_weight),
    .cfg_sad_shift   (cfg_sad_shift),
    .cfg_bands       (cfg_bands)
  );

  win_writer u_win_writer (
    .clk              (clk),
    .rst_n            (rst_n_part),
    .px_valid         (px_valid_q),
    .px_data          (px_data_q),
    .px_tag           (px_tag_q),
    .px_credit        (px_credit),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_cur           (wr_cur),
    .wr_ref           (wr_ref),
    .wr_slot          (wr_slot),
    .wr_addr          (wr_addr),
    .wr_seq           (wr_seq),
    .wr_data          (wr_data),
    .released_current (released_current),
    .released_band    (released_band),
    .released_count   (released_count)
  );

  win_buffer u_win_buffer (
    .clk               (clk),
    .rst_n             (rst_n_part),
    .test_mode         (test_mode),
    .sweep_read        (sweep_read),
    .sweep_refs        (sweep_refs),
    .sweep_pair        (sweep_pair),
    .sweep_odd         (sweep_odd),
    .current_read      (current_read),
    .current_address   (current_address),
    .current_valid     (current_valid),
    .current_word      (current_word),
    .column_take       (column_take),
    .sweep_column0     (sweep_column0),
    .sweep_column1     (sweep_column1),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_cur            (rd_cur),
    .rd_ref            (rd_ref),
    .rd_slot           (rd_slot),
    .rd_addr           (rd_addr),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_cur            (wr_cur),
    .wr_ref            (wr_ref),
    .wr_slot           (wr_slot),
    .wr_addr           (wr_addr),
    .wr_seq            (wr_seq),
    .wr_data           (wr_data),
    .cur_release_valid (cur_release_valid),
    .cur_release_next  (cur_release_next),
    .ref_release_valid (ref_release_valid),
    .ref_release_slot  (ref_release_slot),
    .ref_release_band  (ref_release_band),
    .ref_release_count (ref_release_count),
    .released_current  (released_current),
    .released_band     (released_band),
    .released_count    (released_count),
    .cur_wr_count      (cur_wr_count),
    .ref_wr_count0     (ref_wr_count0),
    .ref_wr_count1     (ref_wr_count1)
  );

  search_ctrl #(
    .CANDIDATES (CANDIDATES)
  ) u_search_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n_part),
    .frame_start         (frame_start),
    .frame_open          (frame_open),
    .cfg_bands           (cfg_bands),
    .pipe_idle           (pipe_idle),
    .cur_wr_count        (cur_wr_count),
    .ref_wr_count0       (ref_wr_count0),
    .ref_wr_count1       (ref_wr_count1),
    .sweep_read          (sweep_read),
    .sweep_refs          (sweep_refs),
    .sweep_pair          (sweep_pair),
    .sweep_odd           (sweep_odd),
    .current_read        (current_read),
    .current_address     (current_address),
    .current_valid       (current_valid),
    .current_word        (current_word),
    .column_take         (column_take),
    .window_shift        (window_shift),
    .window_down         (window_down),
    .window_left         (window_left),
    .window_row          (window_row),
    .window_lower        (window_lower),
    .window_first_band   (window_first_band),
    .window_last_band    (window_last_band),
    .window_slot         (window_slot),
    .window_refs         (window_refs),
    .lane_candidate      (lane_candidate),
    .lane_first          (lane_first),
    .lane_rank           (lane_rank),
    .lane_vector         (lane_vector),
    .current_block       (search_block),
    .lane_minimum_key    (lane_minimum_key),
    .lane_minimum_vector (lane_minimum_vector),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_row            (desc_row),
    .desc_col            (desc_col),
    .desc_first_band     (desc_first_band),
    .desc_last_band      (desc_last_band),
    .desc_ref_valid      (desc_ref_valid),
    .desc_slot           (desc_slot),
    .desc_cur_base       (desc_cur_base),
    .desc_cur_seq        (desc_cur_seq),
    .desc_cur_block      (desc_cur_block),
    .desc_mv0_y          (desc_mv0_y),
    .desc_mv0_x          (desc_mv0_x),
    .desc_sad0           (desc_sad0),
    .desc_mv1_y          (desc_mv1_y),
    .desc_mv1_x          (desc_mv1_x),
    .desc_sad1           (desc_sad1),
    .refine_done         (refine_done),
    .fuse_done           (fuse_done),
    .cur_release_valid   (cur_release_valid),
    .cur_release_next    (cur_release_next),
    .ref_release_valid   (ref_release_valid),
    .ref_release_slot    (ref_release_slot),
    .ref_release_band    (ref_release_band),
    .ref_release_count   (ref_release_count)
  );

  // reference 0 lanes first, each searching a run of candidate rows
  localparam int LANES0 = (CANDIDATES + 1) / 2;
  localparam int LANES1 = CANDIDATES / 2;
  localparam int RUN0 = (17 + LANES0 - 1) / LANES0;
  localparam int RUN1 = (17 + LANES1 - 1) / LANES1;

  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : lanes
    localparam int REFERENCE = (lane < LANES0) ? 0 : 1;
    localparam int FIRST_ROW = (lane < LANES0) ? lane * RUN0 : (lane - LANES0) * RUN1;

    sad_lane #(
      .FIRST_ROW (FIRST_ROW)
    ) u_sad_lane (
      .clk               (clk),
      .rst_n             (rst_n_part),
      .scan_en           (scan_en),
      .column            ((REFERENCE == 0) ? sweep_column0 : sweep_column1),
      .window_enable     (window_refs[REFERENCE]),
      .window_shift      (window_shift),
      .window_down       (window_down),
      .window_left       (window_left),
      .window_row        (window_row),
      .window_lower      (window_lower),
      .window_first_band (window_first_band),
      .window_last_band  (window_last_band),
      .window_slot       (window_slot),
      .candidate         (lane_candidate[lane]),
      .first             (lane_first),
      .rank              (lane_rank[9*lane +: 9]),
      .vector            (lane_vector[10*lane +: 10]),
      .current_block     (search_block),
      .minimum_key       (lane_minimum_key[21*lane +: 21]),
      .minimum_vector    (lane_minimum_vector[10*lane +: 10])
    );
  end

  halfpel_interp u_halfpel_interp (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_row        (desc_row),
    .desc_col        (desc_col),
    .desc_first_band (desc_first_band),
    .desc_last_band  (desc_last_band),
    .desc_ref_valid  (desc_ref_valid),
    .desc_slot       (desc_slot),
    .desc_cur_base   (desc_cur_base),
    .desc_cur_seq    (desc_cur_seq),
    .desc_cur_block  (desc_cur_block),
    .desc_mv0_y      (desc_mv0_y),
    .desc_mv0_x      (desc_mv0_x),
    .desc_sad0       (desc_sad0),
    .desc_mv1_y      (desc_mv1_y),
    .desc_mv1_x      (desc_mv1_x),
    .desc_sad1       (desc_sad1),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_cur          (rd_cur),
    .rd_ref          (rd_ref),
    .rd_slot         (rd_slot),
    .rd_addr         (rd_addr),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .cur_wr_count    (cur_wr_count),
    .refine_done     (refine_done),
    .fuse_done       (fuse_done),
    .pipe_idle       (pipe_idle),
    .refine_start    (refine_start),
    .integer_sad0    (integer_sad0),
    .integer_sad1    (integer_sad1),
    .current_block   (refine_block),
    .candidate_valid (candidate_valid),
    .candidate_step  (candidate_step),
    .candidate_row   (candidate_row),
    .candidate_skip  (candidate_skip),
    .patch0          (patch0),
    .patch1          (patch1),
    .refine_result   (refine_result),
    .final_dy0       (final_dy0),
    .final_dx0       (final_dx0),
    .final_dy1       (final_dy1),
    .final_dx1       (final_dx1),
    .fuse_start      (fuse_start),
    .fuse_ref_valid  (fuse_ref_valid),
    .weights_ready   (weights_ready),
    .pixel_valid     (pixel_valid),
    .pixel_last      (pixel_last),
    .base_pixels     (base_pixels),
    .aligned0_pixels (aligned0_pixels),
    .aligned1_pixels (aligned1_pixels),
    .write_valid     (write_valid),
    .write_last      (write_last),
    .block_row       (block_row),
    .block_col       (block_col),
    .block_last_band (block_last_band),
    .buffer_free     (buffer_free)
  );

  refine_sad u_refine_sad (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .refine_start    (refine_start),
    .integer_sad0    (integer_sad0),
    .integer_sad1    (integer_sad1),
    .current_block   (refine_block),
    .candidate_valid (candidate_valid),
    .candidate_step  (candidate_step),
    .candidate_row   (candidate_row),
    .candidate_skip  (candidate_skip),
    .patch0          (patch0),
    .patch1          (patch1),
    .refine_result   (refine_result),
    .final_dy0       (final_dy0),
    .final_dx0       (final_dx0),
    .final_dy1       (final_dy1),
    .final_dx1       (final_dx1),
    .final_sad0      (final_sad0),
    .final_sad1      (final_sad1)
  );

  fusion_acc u_fusion_acc (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .cfg_table       (cfg_table),
    .cfg_base_weight (cfg_base_weight),
    .cfg_sad_shift   (cfg_sad_shift),
    .fuse_start      (fuse_start),
    .fuse_ref_valid  (fuse_ref_valid),
    .final_sad0      (final_sad0),
    .final_sad1      (final_sad1),
    .weights_ready   (weights_ready),
    .pixel_valid     (pixel_valid),
    .pixel_last      (pixel_last),
    .base_pixels     (base_pixels),
    .aligned0_pixels (aligned0_pixels),
    .aligned1_pixels (aligned1_pixels),
    .write_valid     (write_valid),
    .write_last      (write_last),
    .write_data      (write_data)
  );

  blk_out u_blk_out (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_last      (write_last),
    .write_data      (write_data),
    .block_row       (block_row),
    .block_col       (block_col),
    .block_last_band (block_last_band),
    .buffer_free     (buffer_free),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_data        (blk_data),
    .blk_last        (blk_last),
    .blk_tag         (blk_tag),
    .stat_band_done  (stat_band_done),
    .stat_frame_done (stat_frame_done)
  );

endmodule
