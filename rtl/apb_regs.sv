module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        start,
  output logic        start_write,
  output logic [9:0]  start_address,
  output logic [8:0]  start_write_data,
  input  logic        response_valid,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        irq_level
);

  logic irq_seen;
  logic response_enable;

  // access phase, carried to the clk side
  assign start = apb_psel & apb_penable;
  assign start_write = apb_pwrite;
  assign start_address = apb_paddr[11:2];
  assign start_write_data = apb_pwdata[8:0];

  // response, cleared from the moment presetn or rst_n asserts
  assign response_enable = rst_n & core_rst_n;
  assign apb_pready = response_valid & response_enable;
  assign apb_prdata = response_read_data & {32{response_enable}};
  assign apb_pslverr = response_error & response_enable;

  // interrupt pin
  sync_2ff u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_seen)
  );

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_seen;
    end
  end

endmodule
