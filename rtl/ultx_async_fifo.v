// Readout FIFO from core_clk to out_clk, 16 entries with gray-coded pointers
module ultx_async_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        scan_en,

    input  wire        fifo_wvalid,
    output reg         fifo_wready,
    input  wire [28:0] fifo_wdata,

    output wire        fifo_rvalid,
    input  wire        fifo_rready,
    output wire [28:0] fifo_rdata
);

    reg  [4:0]  write_bin;
    reg  [4:0]  write_gray;
    reg  [4:0]  read_bin;
    reg  [4:0]  read_gray;
    wire [4:0]  read_gray_sync;
    wire [4:0]  write_gray_sync;
    wire [28:0] entry_data [0:15];

    wire        write_clk;
    wire        read_clk;

    // write side
    wire        push = fifo_wvalid & fifo_wready;
    wire [4:0]  write_bin_next = write_bin + {4'd0, push};
    wire [4:0]  write_gray_next = write_bin_next ^ {1'b0, write_bin_next[4:1]};
    wire        full_next = write_gray_next == {~read_gray_sync[4:3], read_gray_sync[2:0]};

    // The gate stays open while the FIFO is full, so the ready flag follows the
    // reader without waiting for the next write request.
    ultx_clock_gate u_write_gate (
        .clk         (wr_clk),
        .enable      (fifo_wvalid | ~fifo_wready | ~wr_rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    ultx_sync2 #(.WIDTH(5)) u_read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    always @(posedge write_clk) begin
        if (!wr_rst_n) begin
            write_bin <= 5'd0;
            write_gray <= 5'd0;
            fifo_wready <= 1'b0;
        end else begin
            write_bin <= write_bin_next;
            write_gray <= write_gray_next;
            fifo_wready <= ~full_next;
        end
    end

    // Each entry is a bank with its own clock gate, which saves a load
    // multiplexer on every bit.
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : entry
            wire       entry_clk;
            reg [28:0] data;

            ultx_clock_gate u_gate (
                .clk         (wr_clk),
                .enable      (push & (write_bin[3:0] == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= fifo_wdata;
            end

            assign entry_data[index] = data;
        end
    endgenerate

    // read side
    wire empty = read_gray == write_gray_sync;
    wire pop = fifo_rvalid & fifo_rready;
    wire [4:0] read_bin_next = read_bin + 5'd1;

    ultx_clock_gate u_read_gate (
        .clk         (rd_clk),
        .enable      (~empty | ~rd_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    ultx_sync2 #(.WIDTH(5)) u_write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    always @(posedge read_clk) begin
        if (!rd_rst_n) begin
            read_bin <= 5'd0;
            read_gray <= 5'd0;
        end else if (pop) begin
            read_bin <= read_bin_next;
            read_gray <= read_bin_next ^ {1'b0, read_bin_next[4:1]};
        end
    end

    // The head entry is read only once its write pointer has crossed.
    assign fifo_rvalid = ~empty & rd_rst_n;
    assign fifo_rdata = entry_data[read_bin[3:0]];

endmodule
