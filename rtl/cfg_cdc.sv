module cfg_cdc (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_core_rst_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [9:0]  start_address,
  input  logic [8:0]  start_write_data,
  output logic        response_valid,
  output logic [31:0] response_read_data,
  output logic        response_error,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [8:0]  access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_HOLD
  } core_state_t;

  logic       armed;
  logic       capture;
  logic       request;
  logic       ack_seen;
  logic       started;
  logic       first;
  logic       refused;
  logic       held_write;
  logic [9:0] held_address;
  logic [8:0] held_write_data;

  core_state_t core_state;
  logic        acknowledge;
  logic        request_seen;
  logic [31:0] held_read_data;

  // pclk side
  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  // an access phase that begins while the core is in reset is refused. one that began earlier
  // is held and requested again once the core is out of reset, because the reset has cleared
  // whatever the clk side did for it.
  assign first = start & ~started;

  // the completing cycle still shows psel and penable
  assign capture = start & apb_core_rst_n & ~refused & ~request & ~armed & ~ack_seen & ~response_valid;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      armed <= 1'b0;
      request <= 1'b0;
      started <= 1'b0;
      refused <= 1'b0;
      response_valid <= 1'b0;
      response_read_data <= '0;
      response_error <= 1'b0;
    end else begin
      started <= start;
      refused <= start & (refused | (first & ~apb_core_rst_n));
      response_valid <= 1'b0;
      response_read_data <= '0;
      response_error <= 1'b0;
      if (!apb_core_rst_n) begin
        armed <= 1'b0;
        request <= 1'b0;
      end else if (request) begin
        if (ack_seen) begin
          request <= 1'b0;
          response_valid <= 1'b1;
          response_read_data <= held_write ? 32'd0 : held_read_data;
        end
      end else if (armed) begin
        armed <= 1'b0;
        request <= 1'b1;
      end else if (refused & start & ~response_valid) begin
        response_valid <= 1'b1;
        response_error <= 1'b1;
      end else if (capture) begin
        armed <= 1'b1;
      end
    end
  end

  // held for the clk side, so no reset
  always_ff @(posedge pclk) begin
    if (capture) begin
      held_write <= start_write;
      held_address <= start_address;
      held_write_data <= start_write_data;
    end
  end

  // clk side
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // leave reset waiting for the request to fall. a request seen now was raised before the reset,
  // and pclk raises it again on the fourth pclk edge after rst_n is released at the earliest,
  // while this side leaves reset on the seventh clk edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_HOLD;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            access_valid <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_HOLD;
          end
        end
        CORE_HOLD: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // response held for the pclk side, so no reset
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && access_done) begin
      held_read_data <= access_read_data;
    end
  end

endmodule
