// History macro wrapper
// The macro's clock is gated with its access enable, as in the buffer macro wrapper.
module pnc_sram_128x64 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [6:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic macro_clk;

    pnc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (enable)
    );

endmodule
