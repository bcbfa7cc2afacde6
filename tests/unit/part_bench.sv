module part_bench (
  output logic         clk = 0,
  output logic         rst_n = 0,
  output logic         test_mode = 0,
  output logic         px_valid = 0,
  output logic [127:0] px_data = 0,
  output logic [11:0]  px_tag = 0,
  input  logic         px_credit,
  input  logic         blk_valid,
  output logic         blk_ready = 1,
  input  logic [127:0] blk_data,
  input  logic         blk_last,
  input  logic [16:0]  blk_tag,
  output logic         cfg_valid = 0,
  output logic [5:0]   cfg_addr = 0,
  output logic [8:0]   cfg_data = 0,
  input  logic         stat_band_done,
  input  logic         stat_frame_done
);
  import mfsr_tb_pkg::*;

  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_BANDS = 16;

  string test_name = "candidates";
  string case_directory = "tests/cases";
  string order = "documented";
  int stripe = 0;
  int seed = 1;
  bit [31:0] random_state = 32'h1;
  bit random_ready = 0;
  bit input_gaps = 0;
  bit [31:0] case_words [CASE_WORDS];
  picture_t picture;
  int frames = 0;
  int frame_limit = 0;
  int configured_bands = 0;
  int checked_rows = 0;
  bit extended = 0;
  int test_mode_frame = -1;
  int pause_cycles = 0;
  int pauses_done = 0;
  int pauses_caught_up = 0;
  int errors = 0;
  longint cycle = 0;
  longint last_activity = 0;
  longint cycle_limit = 0;
  real period_ns = 1.0;
  bit closing = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void finish_run();
    $display("summary: %0d blocks checked, %0d errors, %0d cycles", blocks_checked, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20)
      finish_run();
  endfunction

  // latency pictures: unrelated noise per frame, except planted blocks that copy frame 0 at a known vector.
  // dx stays within 2 of the middle of a row so that no other sweep read of the same pairs falls in the window.
  localparam int PLANTS = 8;
  int plant_frame [PLANTS] = '{1, 1, 1, 1, 2, 2, 2, 2};
  int plant_row [PLANTS] = '{1, 2, 1, 2, 1, 2, 1, 2};
  int plant_column [PLANTS] = '{10, 25, 47, 70, 15, 33, 88, 101};
  int plant_dy [PLANTS] = '{3, -6, 8, 0, -4, 2, 5, -8};
  int plant_dx [PLANTS] = '{-2, 2, 1, 0, -1, 2, -2, 1};

  function automatic bit [7:0] noise_pixel(int frame, int row, int column);
    return 8'(lowbias32(32'(seed + 7919 * frame) ^ (32'(row) << 16) ^ 32'(column)));
  endfunction

  function automatic bit [7:0] latency_pixel(int frame, int row, int column);
    int local_column;

    local_column = column - 480 * stripe + 8;
    for (int plant = 0; plant < PLANTS; plant++)
      if (frame == plant_frame[plant] && row >= 4 * plant_row[plant] && row < 4 * plant_row[plant] + 4 &&
          local_column >= 8 + 4 * plant_column[plant] && local_column < 12 + 4 * plant_column[plant])
        return noise_pixel(0, row + plant_dy[plant], column + plant_dx[plant]);
    return noise_pixel(frame, row, column);
  endfunction

  function automatic bit [127:0] stripe_word(int frame, int band, int pair);
    bit [127:0] word;
    int column;

    if (test_name != "latency")
      return window_word(picture, frame, stripe, band, pair);
    for (int half = 0; half < 2; half++) begin
      column = 480 * stripe - 8 + 2 * pair + half;
      for (int row = 0; row < 8; row++)
        word[64 * half + 8 * row +: 8] = latency_pixel(frame, 8 * band + row, column);
    end
    return word;
  endfunction

  // the top's side of the partition ports
  int credits = 0;

  always @(posedge clk) begin
    if (!rst_n)
      credits = 2;
    else if (px_credit)
      credits++;
    if (credits > 2)
      fail("more than two credits returned");
  end

  // inputs change on the falling edge of clk
  task automatic send_word(int role, int band, int pair, bit [127:0] word);
    while (credits == 0)
      @(negedge clk);
    credits--;
    px_valid = 1;
    px_data = word;
    px_tag = {pair == 0, 2'(role), 9'(band)};
    @(negedge clk);
    px_valid = 0;
    px_data = 0;
    last_activity = cycle;
  endtask

  // idle cycles and reserved-role beats, which the partition must discard
  task automatic input_gap();
    int draw;

    draw = int'(next_random() % 16);
    if (draw == 0)
      send_word(3, int'(next_random() % 4), int'(next_random() % 248), {4{next_random()}});
    else if (draw < 4)
      repeat (draw)
        @(negedge clk);
  endtask

  // words sent while test_mode is high are inverted and must never reach a buffer
  task automatic send_beat(int frame, int role, int band, int pair);
    bit [127:0] word;

    if (input_gaps)
      input_gap();
    word = stripe_word(frame - role, band, pair);
    if (test_mode)
      word = ~word;
    send_word(role, band, pair, word);
  endtask

  // px_valid held low while the partition runs on, so that its blocks catch up with the input.
  // A pause counts as caught up when blocks left during it and then stopped for 500 cycles
  task automatic pause_input();
    int blocks_before;

    if (pause_cycles == 0)
      return;
    blocks_before = blocks_checked;
    repeat (pause_cycles)
      @(negedge clk);
    pauses_done++;
    if (blocks_checked > blocks_before && cycle - last_activity >= 500)
      pauses_caught_up++;
  endtask

  task automatic drain_input();
    while (credits != 2)
      @(negedge clk);
    repeat (10)
      @(negedge clk);
  endtask

  task automatic send_references(int frame, int band, int pair);
    send_beat(frame, 1, band, pair);
    send_beat(frame, 2, band, pair);
  endtask

  task automatic stripe_store();
    int bands;

    bands = picture.bands;
    @(negedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      if (frame == test_mode_frame) begin
        while (frames_done < frame)
          @(negedge clk);
        test_mode = 1;
      end
      for (int step = -2; step <= bands - 2; step++) begin
        if (order == "current_first") begin
          if (step + 1 >= 0)
            for (int pair = 0; pair < 248; pair++) begin
              if (pair == 120)
                pause_input();
              send_beat(frame, 0, step + 1, pair);
            end
          if (step + 2 < bands)
            for (int pair = 0; pair < 248; pair++) begin
              if (pair == 20 || pair == 140)
                pause_input();
              send_references(frame, step + 2, pair);
            end
        end else begin
          for (int column = 0; column < 256; column++) begin
            if (column == 60 || column == 190)
              pause_input();
            if (step + 1 >= 0 && column < 248)
              send_beat(frame, 0, step + 1, column);
            if (step + 2 < bands && column >= 8)
              send_references(frame, step + 2, column - 8);
          end
        end
        if (test_mode) begin
          drain_input();
          test_mode = 0;
        end
      end
    end
  endtask

  task automatic write_config(int address, int value);
    cfg_valid = 1;
    cfg_addr = 6'(address);
    cfg_data = 9'(value);
    @(negedge clk);
    cfg_valid = 0;
  endtask

  // frame begin as the top sends it, once before the stream and again after each frame
  task automatic begin_frames();
    write_config(35, 0);
    forever begin
      do
        @(posedge clk);
      while (!stat_frame_done);
      @(negedge clk);
      write_config(35, 0);
    end
  endtask

  always @(posedge clk) begin
    if (!random_ready)
      blk_ready <= 1;
    else
      blk_ready <= next_random() % 4 != 0;
  end

  // scoreboard
  int block_frame [2 * MAX_BANDS][120];
  int frame_blocks = 0;
  int frames_done = 0;
  int blocks_checked = 0;
  int band_pulses = 0;
  int frame_pulses = 0;
  int beat = 0;
  bit [16:0] block_tag = 0;
  bit [511:0] block_data = 0;
  bit stalled_previous = 0;
  bit [127:0] data_previous = 0;
  bit [16:0] tag_previous = 0;

  function automatic void score_block(bit [16:0] tag, bit [511:0] block);
    int row;
    int column;
    int frame;
    bit [31:0] expected;
    bit [31:0] crc;

    row = int'(tag[16:7]);
    column = int'(tag[6:0]);
    if (row >= checked_rows + int'(extended) || column >= 120) begin
      fail($sformatf("tag %h outside the checked rows", tag));
      return;
    end
    frame = block_frame[row][column];
    if (frame != (row < checked_rows ? frames_done : 0) || frame >= frames) begin
      fail($sformatf("block row %0d column %0d: duplicate or unexpected in frame %0d", row, column, frames_done));
      return;
    end
    block_frame[row][column]++;
    blocks_checked++;
    if (test_name == "candidates") begin
      expected = case_words[crc_index(picture.bands, frame, stripe, row, column)];
      crc = block_crc(block);
      if (crc != expected) begin
        fail($sformatf("frame %0d stripe %0d row %0d column %0d: crc %h, expected %h", frame, stripe, row, column, crc, expected));
        if (errors <= 4)
          for (int index = 0; index < 4; index++)
            $display("  beat %0d (rows %0d and %0d): %h", index, 2 * index, 2 * index + 1, block[128 * index +: 128]);
      end
    end
    if (row < checked_rows)
      frame_blocks++;
    if (frame_blocks == 120 * checked_rows) begin
      frame_blocks = 0;
      frames_done++;
    end
  endfunction

  // counted on the falling edge so that every rising-edge process sees one value
  always @(negedge clk)
    cycle++;

  always @(posedge clk) begin
    if (rst_n && cycle > 20) begin
      if (!blk_valid && (blk_data != 0 || blk_tag != 0 || blk_last))
        fail("blk_data, blk_tag or blk_last not zero while blk_valid is low");
      if (stalled_previous && (!blk_valid || blk_data != data_previous || blk_tag != tag_previous))
        fail("blk beat changed while stalled");
      if (blk_valid && blk_ready) begin
        last_activity = cycle;
        if (beat == 0)
          block_tag = blk_tag;
        if (blk_tag != block_tag || blk_last != (beat == 3))
          fail($sformatf("beat %0d of block %h: tag %h, last %b", beat, block_tag, blk_tag, blk_last));
        block_data[128 * beat +: 128] = blk_data;
        beat = (beat + 1) % 4;
        if (beat == 0)
          score_block(block_tag, block_data);
      end
      band_pulses += stat_band_done;
      frame_pulses += stat_frame_done;
    end
    stalled_previous = blk_valid && !blk_ready;
    data_previous = blk_data;
    tag_previous = blk_tag;
    if (cycle - last_activity > 40000 || cycle > cycle_limit) begin
      fail($sformatf("stalled: %0d frames done, %0d blocks of the current frame", frames_done, frame_blocks));
      finish_run();
    end
  end

  initial begin
    string case_name;
    int base;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stripe=%d", stripe));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("frames=%d", frame_limit));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("bands=%d", configured_bands));
    void'($value$plusargs("test_mode_frame=%d", test_mode_frame));
    void'($value$plusargs("pause=%d", pause_cycles));
    random_ready = $test$plusargs("stalls");
    input_gaps = $test$plusargs("gaps");
    random_state = 32'h9E3779B9 * 32'(seed + 1) | 32'h1;
    for (int row = 0; row < 2 * MAX_BANDS; row++)
      for (int column = 0; column < 120; column++)
        block_frame[row][column] = 0;
    if (order != "documented" && order != "current_first")
      fail($sformatf("unknown order %s", order));

    if (test_name == "candidates") begin
      case_name = "short";
      void'($value$plusargs("case=%s", case_name));
      $readmemh({case_directory, "/", case_name, ".hex"}, case_words);
      if (case_words[0] != 32'h4D465352 || case_words[41] != 0 || case_words[5] > MAX_BANDS)
        fail($sformatf("case %s: not a case file of this bench's kind", case_name));
      picture.pattern = int'(case_words[1]);
      picture.seed = int'(case_words[2]);
      picture.motion_y = int'(case_words[3]);
      picture.motion_x = int'(case_words[4]);
      picture.bands = int'(case_words[5]);
      frames = int'(case_words[6]);
      if (frame_limit > frames)
        fail($sformatf("case %s has %0d frames, %0d requested", case_name, frames, frame_limit));
      else if (frame_limit > 0)
        frames = frame_limit;
      base = 7;
      $display("part_bench: stripe %0d of case %s, %0d frames of %0d bands, %s order", stripe, case_name, frames,
               picture.bands, order);
      if (input_gaps)
        $display("input gaps and reserved-role beats");
      if (random_ready)
        $display("blk_ready random");
      if (pause_cycles > 0)
        $display("px_valid low for %0d cycles at fixed pairs of every band step", pause_cycles);
    end else if (test_name == "latency") begin
      picture.bands = 2;
      frames = 3;
      case_words[7] = 16;
      case_words[8] = 4;
      for (int entry = 0; entry < 32; entry++)
        case_words[9 + entry] = 32 - entry;
      base = 7;
    end else begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    // A band count above the case's own runs the first frame, which has no reference, up to the
    // upper row of the case's last band. No row there meets the bottom clamp under either count,
    // so the case's checksums hold for all but pattern 2, whose last band differs. That upper row
    // is checked as far as it comes out, since its lower row waits for a band that is never sent.
    checked_rows = 2 * picture.bands;
    if (configured_bands == 0) begin
      configured_bands = picture.bands;
    end else if (configured_bands <= picture.bands || picture.pattern == 2) begin
      fail($sformatf("a band count of %0d does not extend case %s", configured_bands, case_name));
    end else begin
      checked_rows = 2 * picture.bands - 2;
      extended = 1;
      frames = 1;
      $display("band count %0d, block rows 0 to %0d of the first frame checked", configured_bands, checked_rows);
    end

    // the dropped words must equal what the buffers hold, so the picture stands still and every
    // band returns to its own reference slot
    if (test_mode_frame >= 0) begin
      if (test_mode_frame < 1 || test_mode_frame >= frames || picture.motion_y != 0 || picture.motion_x != 0 ||
          picture.bands % 3 != 0)
        fail($sformatf("case %s cannot hold test_mode in frame %0d", case_name, test_mode_frame));
      $display("test_mode high while the references of band 0 of frame %0d are sent inverted", test_mode_frame);
    end
    cycle_limit = 300000 * (longint'(frames) + 1);

    repeat (10)
      @(negedge clk);
    rst_n = 1;
    repeat (10)
      @(negedge clk);

    write_config(32, configured_bands);
    write_config(33, case_words[base]);
    write_config(34, case_words[base + 1]);
    for (int entry = 0; entry < 32; entry++)
      write_config(entry, case_words[base + 2 + entry]);
    repeat (20)
      @(negedge clk);
    fork
      begin_frames();
    join_none

    last_activity = cycle;
    if (!extended) begin
      stripe_store();
    end else begin
      fork
        stripe_store();
      join_none
    end
    while (frames_done < frames)
      @(posedge clk);
    repeat (2000)
      @(posedge clk);

    if (band_pulses != frames * (checked_rows / 2) || frame_pulses != (extended ? 0 : frames))
      fail($sformatf("%0d stat_band_done and %0d stat_frame_done pulses for %0d frames of %0d block rows",
                     band_pulses, frame_pulses, frames, checked_rows));
    if (pause_cycles > 0) begin
      $display("%0d input pauses, %0d of them with the partition waiting for input at the end", pauses_done,
               pauses_caught_up);
      if (pauses_caught_up == 0)
        fail("no input pause made the partition wait for its input");
    end
    closing = 1;
    repeat (2)
      @(negedge clk);
    finish_run();
  end

endmodule
