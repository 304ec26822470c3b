// History macro wrapper
module pnc_sram_128x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [6:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    fakeram7_128x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
