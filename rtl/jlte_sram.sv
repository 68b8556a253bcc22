// -----------------------------------------------------------------------------
// jlte_sram.sv  Histogram SRAM bank with the MBIST port mux
// -----------------------------------------------------------------------------

module jlte_sram (
  input  logic        clk,

  // MBIST port
  input  logic        mbist_select,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_wbit,

  // Functional port
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        select;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // The mbist mode sets its case analysis on the output of this buffer, so
  // the buffer is a kit cell with a fixed instance name.
  BUFx2_ASAP7_75t_R u_mbist_select (
    .A (mbist_select),
    .Y (select)
  );

  assign ram_ce    = select ? mbist_ce : ce;
  assign ram_we    = select ? mbist_we : we;
  assign ram_addr  = select ? mbist_addr : addr;
  assign ram_wdata = select ? {64{mbist_wbit}} : wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
