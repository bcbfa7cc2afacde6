module part_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [8:0]   cfg_data,
  input  logic         frame_start,
  output logic         frame_open,
  output logic [191:0] cfg_table,
  output logic [5:0]   cfg_base_weight,
  output logic [2:0]   cfg_sad_shift,
  output logic [8:0]   cfg_bands
);

  logic [191:0] staged_table;
  logic [5:0]   staged_base_weight;
  logic [2:0]   staged_sad_shift;
  logic [8:0]   staged_bands;
  logic         frame_begin;

  // reset values equal the register file's, entry i holds 32 - i
  function automatic logic [191:0] table_reset();
    logic [191:0] value;
    for (int i = 0; i < 32; i++) begin
      value[6*i +: 6] = 6'(32 - i);
    end
    return value;
  endfunction

  // staged copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_table <= table_reset();
      staged_base_weight <= 6'd16;
      staged_sad_shift <= 3'd4;
      staged_bands <= 9'd270;
    end else if (cfg_valid) begin
      // a decoded write per entry, since a part-select on a variable index
      // does not survive the Yosys to Verilator path that mutants use
      for (int entry = 0; entry < 32; entry++) begin
        if (cfg_addr == 6'(entry)) begin
          staged_table[6*entry +: 6] <= cfg_data[5:0];
        end
      end
      if (cfg_addr == 6'd32) begin
        staged_bands <= cfg_data;
      end
      if (cfg_addr == 6'd33) begin
        staged_base_weight <= cfg_data[5:0];
      end
      if (cfg_addr == 6'd34) begin
        staged_sad_shift <= cfg_data[2:0];
      end
    end
  end

  // active copy
  // Every partition copies on the same broadcast, which frame_seq sends only once all of them have
  // finished the previous frame, so no block in flight sees the change.
  assign frame_begin = cfg_valid && cfg_addr == 6'd35;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_table <= table_reset();
      cfg_base_weight <= 6'd16;
      cfg_sad_shift <= 3'd4;
      cfg_bands <= 9'd270;
    end else if (frame_begin) begin
      cfg_table <= staged_table;
      cfg_base_weight <= staged_base_weight;
      cfg_sad_shift <= staged_sad_shift;
      cfg_bands <= staged_bands;
    end
  end

  // frame begin held until search_ctrl starts the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_begin) begin
      frame_open <= 1'b1;
    end else if (frame_start) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_begin && frame_open))
        else $error("frame begin received before the previous one started a frame");
    end
  end

endmodule
