module win_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         sweep_read,
  input  logic [1:0]   sweep_refs,
  input  logic [7:0]   sweep_pair,
  input  logic         sweep_odd,
  input  logic         current_read,
  input  logic [7:0]   current_address,
  output logic         current_valid,
  output logic [127:0] current_word,

  input  logic [1:0]   column_take,
  output logic [191:0] sweep_column0,
  output logic [191:0] sweep_column1,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic         rd_cur,
  input  logic         rd_ref,
  input  logic [5:0]   rd_slot,
  input  logic [7:0]   rd_addr,
  output logic         rsp_valid,
  output logic [383:0] rsp_data,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic         wr_cur,
  input  logic         wr_ref,
  input  logic [1:0]   wr_slot,
  input  logic [7:0]   wr_addr,
  input  logic [15:0]  wr_seq,
  input  logic [127:0] wr_data,

  input  logic         cur_release_valid,
  input  logic [15:0]  cur_release_next,
  input  logic         ref_release_valid,
  input  logic [1:0]   ref_release_slot,
  input  logic [15:0]  ref_release_band,
  input  logic [8:0]   ref_release_count,
  output logic [15:0]  released_current,
  output logic [47:0]  released_band,
  output logic [26:0]  released_count,
  output logic [15:0]  cur_wr_count,
  output logic [15:0]  ref_wr_count0,
  output logic [15:0]  ref_wr_count1
);

  localparam int BUFFERS = 7;
  localparam int CURRENT = 6;

  logic [BUFFERS-1:0] search_hit;
  logic [BUFFERS-1:0] side_hit;
  logic [BUFFERS-1:0] write_hit;
  logic [BUFFERS-1:0] incoming_hit;
  logic [BUFFERS-1:0] pending_hit;
  logic               rd_accept;
  logic [2:0]         write_index;
  logic               write_pending;
  logic [BUFFERS-1:0] write_target;

  logic [7:0]   buffer_address [BUFFERS];
  logic [BUFFERS-1:0] buffer_enable;
  logic [BUFFERS-1:0] buffer_write;
  logic [127:0] write_data;
  logic [127:0] read_word [BUFFERS];

  logic [BUFFERS-1:0] sweep_macro;
  logic         sweep_odd_macro;
  logic [5:0]   first_even;
  logic [5:0]   first_odd;
  logic         current_data;
  logic         side_macro;
  logic         side_data;
  logic         side_cur_macro;
  logic         side_cur_data;
  logic [5:0]   side_slot_macro;
  logic [5:0]   side_slot_data;
  logic         side_ref_macro;
  logic         side_ref_data;

  logic         write_cur;
  logic         write_ref;
  logic [1:0]   write_slot;
  logic [7:0]   write_address;
  logic [15:0]  write_seq;

  logic [191:0] column_now [2];
  logic [191:0] column_next [2];
  logic [1:0]   column_load;
  logic [1:0]   column_full;

  // request decode
  assign rd_ready = rd_cur ? !current_read : !(sweep_read && sweep_refs[rd_ref]);
  assign rd_accept = rd_valid && rd_ready;
  assign write_index = wr_cur ? 3'(CURRENT) : 3'({1'b0, wr_ref} * 3 + {1'b0, wr_slot});

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (i == CURRENT) begin
        search_hit[i] = current_read;
        side_hit[i] = rd_accept && rd_cur;
      end else begin
        search_hit[i] = sweep_read && sweep_refs[i / 3];
        side_hit[i] = rd_accept && !rd_cur && (rd_ref == 1'(i / 3));
      end
    end
  end

  // a write that meets a read on its buffer waits in a holding register, so that wr_ready never
  // depends on a side request
  assign wr_ready = !write_pending;

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      incoming_hit[i] = wr_valid && !write_pending && write_index == 3'(i)
                        && !search_hit[i] && !side_hit[i];
      pending_hit[i] = write_pending && write_target[i] && !search_hit[i] && !side_hit[i];
      write_hit[i] = incoming_hit[i] || pending_hit[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (wr_valid && !write_pending && !(|incoming_hit)) begin
      write_pending <= 1'b1;
    end else if (|pending_hit) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && !write_pending) begin
      for (int i = 0; i < BUFFERS; i++) begin
        write_target[i] <= write_index == 3'(i);
      end
      write_data <= wr_data;
      write_cur <= wr_cur;
      write_ref <= wr_ref;
      write_slot <= wr_slot;
      write_address <= wr_addr;
      write_seq <= wr_seq;
    end
  end

  // macro inputs, sweep over side reads over writes
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (search_hit[i]) begin
        buffer_address[i] <= (i == CURRENT) ? current_address : sweep_pair;
      end else if (side_hit[i]) begin
        buffer_address[i] <= rd_addr;
      end else if (write_hit[i]) begin
        buffer_address[i] <= write_pending ? write_address : wr_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_enable <= '0;
      buffer_write <= '0;
      sweep_macro <= '0;
      first_even <= '0;
      first_odd <= '0;
      current_data <= 1'b0;
      side_macro <= 1'b0;
      side_data <= 1'b0;
      current_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      buffer_enable <= search_hit | side_hit | write_hit;
      buffer_write <= write_hit;
      sweep_macro <= search_hit;
      first_even <= sweep_macro[5:0] & {6{!sweep_odd_macro}};
      first_odd <= sweep_macro[5:0] & {6{sweep_odd_macro}};
      current_data <= sweep_macro[CURRENT];
      side_macro <= rd_accept;
      side_data <= side_macro;
      current_valid <= current_data;
      rsp_valid <= side_data;
    end
  end

  always_ff @(posedge clk) begin
    sweep_odd_macro <= sweep_odd;
    side_cur_macro <= rd_cur;
    side_ref_macro <= rd_ref;
    side_slot_macro <= rd_slot;
    side_cur_data <= side_cur_macro;
    side_ref_data <= side_ref_macro;
    side_slot_data <= side_slot_macro;
  end

  // macros, low half holds the even column
  for (genvar i = 0; i < BUFFERS; i++) begin : buffers
    logic enable_pin;

    assign enable_pin = buffer_enable[i] && !test_mode;

    sram_256x64 u_low (
      .clk   (clk),
      .ce    (enable_pin),
      .we    (buffer_write[i]),
      .addr  (buffer_address[i]),
      .wdata (write_data[63:0]),
      .rdata (read_word[i][63:0])
    );

    sram_256x64 u_high (
      .clk   (clk),
      .ce    (enable_pin),
      .we    (buffer_write[i]),
      .addr  (buffer_address[i]),
      .wdata (write_data[127:64]),
      .rdata (read_word[i][127:64])
    );
  end

  // sweep columns
  // the word is split into the column the lanes take first and the one they take next, so that the
  // lanes select rows from a register without a column select in front
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 3; s++) begin
        for (int row = 0; row < 8; row++) begin
          logic [7:0] even;
          logic [7:0] odd;

          even = read_word[3*r+s][8*row +: 8];
          odd = read_word[3*r+s][64 + 8*row +: 8];
          if (first_even[3*r+s]) begin
            column_now[r][8*(8*s+row) +: 8] <= even;
            column_next[r][8*(8*s+row) +: 8] <= odd;
          end else if (first_odd[3*r+s]) begin
            column_now[r][8*(8*s+row) +: 8] <= odd;
            column_next[r][8*(8*s+row) +: 8] <= even;
          end else if (column_take[r]) begin
            column_now[r][8*(8*s+row) +: 8] <= column_next[r][8*(8*s+row) +: 8];
          end
        end
      end
    end
  end

  assign sweep_column0 = column_now[0];
  assign sweep_column1 = column_now[1];

  // current block and side read data
  always_ff @(posedge clk) begin
    if (current_data) begin
      current_word <= read_word[CURRENT];
    end
    if (side_data) begin
      if (side_cur_data) begin
        rsp_data <= {256'd0, read_word[CURRENT]};
      end else begin
        for (int band = 0; band < 3; band++) begin
          rsp_data[128*band +: 128] <= read_word[3*side_ref_data + side_slot_data[2*band +: 2]];
        end
      end
    end
  end

  // release pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_current <= '0;
      for (int s = 0; s < 3; s++) begin
        released_band[16*s +: 16] <= 16'(248 * (s - 3));
        released_count[9*s +: 9] <= 9'd256;
      end
    end else begin
      if (cur_release_valid) begin
        released_current <= cur_release_next;
      end
      for (int s = 0; s < 3; s++) begin
        if (ref_release_valid && ref_release_slot == 2'(s)) begin
          released_band[16*s +: 16] <= ref_release_band;
          released_count[9*s +: 9] <= ref_release_count;
        end
      end
    end
  end

  // column occupancy for the checks
  assign column_load[0] = |(first_even[2:0] | first_odd[2:0]);
  assign column_load[1] = |(first_even[5:3] | first_odd[5:3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_full <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        column_full[r] <= column_load[r] || (column_full[r] && !column_take[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 2; r++) begin
        assert (!(column_load[r] && column_full[r]))
          else $error("sweep capture of reference %0d reloaded before its second column was taken",
                      r);
        assert (!(column_take[r] && !column_full[r]))
          else $error("sweep capture of reference %0d: column taken with nothing loaded", r);
      end
    end
  end

  // written counts, updated in the cycle of the macro write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_wr_count <= '0;
      ref_wr_count0 <= '0;
      ref_wr_count1 <= '0;
    end else if (|buffer_write) begin
      if (write_cur) begin
        cur_wr_count <= write_seq + 16'd1;
      end else if (!write_ref) begin
        ref_wr_count0 <= write_seq + 16'd1;
      end else begin
        ref_wr_count1 <= write_seq + 16'd1;
      end
    end
  end

  // each role's words are written in order, so its written count is a fill pointer
  always_ff @(posedge clk) begin
    if (rst_n && |buffer_write) begin
      fill_order: assert (write_seq == (write_cur ? cur_wr_count : write_ref ? ref_wr_count1 : ref_wr_count0))
        else $error("write of sequence %0d out of order (role %0d)", write_seq, write_cur ? 0 : write_ref ? 2 : 1);
    end
  end

  // a macro write must hit a released word
  always_ff @(posedge clk) begin
    if (rst_n && |buffer_write) begin
      if (write_cur) begin
        assert (signed'(write_seq - released_current) < 256)
          else $error("write to an unreleased word (current ring, sequence %0d, released %0d)",
                      write_seq, released_current);
      end else begin
        assert (released_band[16*write_slot +: 16] == 16'(write_seq - 16'(write_address) - 16'd744)
                && 9'(write_address) < released_count[9*write_slot +: 9])
          else $error("write to an unreleased word (reference slot %0d, pair %0d)",
                      write_slot, write_address);
      end
    end
  end

endmodule
