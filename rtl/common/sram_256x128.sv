// ============================================================================
// sram_256x128.sv : 256x128 SRAM with registered request and read data
// ============================================================================

module sram_256x128 #(
  parameter int DATA_BITS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic                 ce_q;
  logic                 we_q;
  logic [7:0]           addr_q;
  logic [DATA_BITS-1:0] wdata_q;
  logic [127:0]         ram_wdata;
  logic [127:0]         ram_rdata;
  logic [127:0]         rdata_q;

  // Request stage
  // No reset: the units hold ce low while they are in reset, and the stage
  // follows them one cycle later. Bits above DATA_BITS are always written
  // as zero, so they get no register.
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata[DATA_BITS-1:0];
  end

  assign ram_wdata = 128'(wdata_q);

  fakeram_256x128 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // Read data stage
  always_ff @(posedge clk) begin
    rdata_q <= ram_rdata;
  end

  assign rdata = rdata_q;

  // Write bits above DATA_BITS, which the caller drives with zero
  logic unused_wdata;

  assign unused_wdata = ^wdata;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks start once the first reset has ended. From a random start
  // the units' pipelines that have no reset may still address a macro in
  // that first reset. The registers drive nothing but the checks.
  logic reset_seen   = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  // rst_n is the units' reset and drives these checks alone. The units clear
  // their enables at its first edge and the request stage follows one cycle
  // later, so the macro is idle from its second edge on.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_n && $past(!rst_n) && $past(!rst_n, 2)) begin
      macro_idle_in_reset: assert (ce_q === 1'b0)
        else $error("macro_idle_in_reset: %m accessed while its units are in reset");
    end

    if (rst_n && checks_armed && ce_q && we_q) begin
      macro_list_written: assert (nbldpc_pkg::list_valid(ram_wdata[nbldpc_pkg::LIST_W-1:0]))
        else $error("macro_list_written: %m wrote %h, which breaks the list rules",
                    ram_wdata[nbldpc_pkg::LIST_W-1:0]);
    end
  end

endmodule
