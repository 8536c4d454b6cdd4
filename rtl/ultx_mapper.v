// Output mapper and IFFT stream.
// FIFO entries pass a one-entry skid buffer into the output register, mapped by
// Q_m on the way (38.211 clause 5.1, scaled by 8,192 and rounded). When the
// core reset reaches this domain with a layer open, the layer is closed with
// one zero beat marked aborted, and entries are dropped until a slot starts.
module ultx_mapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_reset_view_n,

    input  wire        fifo_rvalid,
    output reg         fifo_rready,
    input  wire [28:0] fifo_rdata,

    output reg  [63:0] ifft_tdata,
    output reg  [7:0]  ifft_tuser,
    output reg         ifft_tlast,
    output reg         ifft_tvalid,
    input  wire        ifft_tready,

    output reg         layer_aborted
);

    // One of I or Q. The bits are b0, b2, b4, b6 for I and b1, b3, b5, b7 for
    // Q, first bit lowest.
    function automatic [15:0] amplitude;
        input [1:0] qm_code;
        input [3:0] bits;
        reg   [15:0] magnitude;
        begin
            case (qm_code)
                2'd0: magnitude = 16'd5793;
                2'd1: magnitude = bits[1] ? 16'd7772 : 16'd2591;
                2'd2: begin
                    case (bits[2:1])
                        2'b00:   magnitude = 16'd3792;
                        2'b01:   magnitude = 16'd6320;
                        2'b10:   magnitude = 16'd1264;
                        default: magnitude = 16'd8848;
                    endcase
                end
                default: begin
                    case (bits[3:1])
                        3'b000:  magnitude = 16'd3141;
                        3'b001:  magnitude = 16'd6911;
                        3'b010:  magnitude = 16'd1885;
                        3'b011:  magnitude = 16'd8168;
                        3'b100:  magnitude = 16'd4398;
                        3'b101:  magnitude = 16'd5655;
                        3'b110:  magnitude = 16'd628;
                        default: magnitude = 16'd9424;
                    endcase
                end
            endcase
            amplitude = bits[0] ? 16'd0 - magnitude : magnitude;
        end
    endfunction

    reg         skid_valid;
    reg  [28:0] skid_entry;
    reg         layer_open;
    reg         abort_pending;
    reg         drop_mode;
    reg         core_view_seen;

    wire        gated_clk;

    wire view_low = ~core_reset_view_n;
    wire view_fall = core_view_seen & view_low;

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_rvalid | ifft_tvalid | skid_valid | ~fifo_rready | (core_view_seen ^ core_reset_view_n)
                      | (view_low & layer_open) | abort_pending | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // handshakes
    wire take_in = fifo_rvalid & fifo_rready;
    wire entry_first = fifo_rdata[28];
    wire entry_keep = take_in & ~view_low & (~drop_mode | entry_first);
    wire load_out = ~ifft_tvalid | ifft_tready;
    // The abort beat waits for the output register, possibly past the reset.
    wire abort_load = load_out & (abort_pending | (view_low & layer_open));
    wire skid_load = load_out & ~abort_load & skid_valid & ~view_low;
    wire entry_load = load_out & ~abort_load & ~skid_valid & entry_keep;
    wire beat_load = skid_load | entry_load;
    wire skid_fill = entry_keep & ~entry_load;
    wire skid_valid_next = (skid_valid & ~skid_load & ~view_low) | skid_fill;

    // mapping
    wire [28:0] entry = skid_valid ? skid_entry : fifo_rdata;
    wire [1:0]  entry_qm = entry[19:18];
    wire [15:0] lower_i = entry[16] ? 16'd0 : amplitude(entry_qm, {entry[6], entry[4], entry[2], entry[0]});
    wire [15:0] lower_q = entry[16] ? 16'd0 : amplitude(entry_qm, {entry[7], entry[5], entry[3], entry[1]});
    wire [15:0] upper_i = entry[17] ? 16'd0 : amplitude(entry_qm, {entry[14], entry[12], entry[10], entry[8]});
    wire [15:0] upper_q = entry[17] ? 16'd0 : amplitude(entry_qm, {entry[15], entry[13], entry[11], entry[9]});

    // skid buffer
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            fifo_rready <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            fifo_rready <= ~skid_valid_next;
        end
    end

    always @(posedge gated_clk) begin
        if (skid_fill) begin
            skid_entry <= fifo_rdata;
        end
    end

    // output register
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ifft_tvalid <= 1'b0;
        end else if (load_out) begin
            ifft_tvalid <= abort_load | beat_load;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            ifft_tdata <= 64'd0;
            ifft_tuser <= 8'd0;
            ifft_tlast <= 1'b0;
        end else if (abort_load) begin
            ifft_tdata <= 64'd0;
            ifft_tuser <= {2'b01, ifft_tuser[5:0]};
            ifft_tlast <= 1'b1;
        end else if (beat_load) begin
            ifft_tdata <= {upper_q, upper_i, lower_q, lower_i};
            ifft_tuser <= entry[28:21];
            ifft_tlast <= entry[20];
        end
    end

    // layer and abort tracking
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            layer_open <= 1'b0;
            abort_pending <= 1'b0;
            drop_mode <= 1'b0;
            core_view_seen <= 1'b1;
            layer_aborted <= 1'b0;
        end else begin
            core_view_seen <= core_reset_view_n;
            if (abort_load) begin
                layer_open <= 1'b0;
            end else if (beat_load) begin
                layer_open <= ~entry[20];
            end
            if (abort_load) begin
                abort_pending <= 1'b0;
            end else if (view_low & layer_open) begin
                abort_pending <= 1'b1;
            end
            if (view_low) begin
                drop_mode <= 1'b1;
            end else if (take_in & entry_first) begin
                drop_mode <= 1'b0;
            end
            if (abort_load) begin
                layer_aborted <= 1'b1;
            end else if (view_fall) begin
                layer_aborted <= 1'b0;
            end
        end
    end

endmodule
