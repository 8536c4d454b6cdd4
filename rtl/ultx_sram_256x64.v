// SRAM wrapper for fakeram_256x64.
// Request in cycle t, macro access at edge t+2, read data valid in cycle t+3.
// The macro's clock pin is meant to be clocked ahead of these registers.
module ultx_sram_256x64 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire         req,
    input  wire         write,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output reg          rvalid,
    output reg  [63:0] rdata
);

    wire         bank_clk;
    wire [63:0] macro_rdata;
    reg          ce_q;
    reg          we_q;
    reg  [7:0]  addr_q;
    reg  [63:0] wdata_q;
    reg          read_pending;

    // bank clock gate, held open through reset
    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (req | ce_q | read_pending | rvalid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // input registers
    always @(posedge bank_clk) begin
        if (!rst_n) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= req;
            we_q <= req & write;
        end
    end

    // loaded on every bank clock; the macro reads them only with ce_q
    always @(posedge bank_clk) begin
        addr_q  <= addr;
        wdata_q <= wdata;
    end

    // scan_mode keeps shift and capture from touching the array
    fakeram_256x64 u_macro (
        .clk     (bank_clk),
        .ce_in   (ce_q & ~scan_mode),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wdata_q),
        .rd_out  (macro_rdata)
    );

    // read register
    always @(posedge bank_clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            rvalid       <= 1'b0;
        end else begin
            read_pending <= ce_q & ~we_q;
            rvalid       <= read_pending;
        end
    end

    always @(posedge bank_clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end
    end

endmodule
