// Grid packer: REs of one symbol into 128-bit words, both layers in step.
// A word holds floor(128 / Qm) REs, so with 64QAM an RE that would reach bit
// 126 starts the next word instead and the top two bits stay zero.
module ultx_grid_packer #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [3:0]         cfg_qm,
    input  wire               beat,
    input  wire [3:0]         nre,
    input  wire               last,
    input  wire [8*LANES-1:0] layer0,
    input  wire [8*LANES-1:0] layer1,
    output wire               word_write,
    output wire [7:0]         word_addr,
    output wire [127:0]       word0,
    output wire [127:0]       word1,
    output wire               flush_pending,
    output wire               symbol_written
);

    localparam WIDTH = 8 * LANES;

    reg  [6:0]       offset;
    reg  [7:0]       addr;
    reg  [127:0]     acc0;
    reg  [127:0]     acc1;
    reg              flush;

    wire             qm6;
    wire [7:0]       limit;
    wire [7:0]       nbits;
    wire [7:0]       sum;
    wire             crossing;
    wire [7:0]       sum_wrapped;
    wire [WIDTH+126:0] shifted0;
    wire [WIDTH+126:0] shifted1;
    wire [127:0]     low_mask;
    wire [127:0]     joined0;
    wire [127:0]     joined1;
    wire [127:0]     carry0;
    wire [127:0]     carry1;
    wire             any_bits;

    assign qm6         = (cfg_qm == 4'd6);
    assign limit       = qm6 ? 8'd126 : 8'd128;
    assign nbits       = nre * cfg_qm;
    assign sum         = {1'b0, offset} + nbits;
    assign crossing       = (sum >= limit);
    assign sum_wrapped = sum - limit;

    // place the beat at the word offset, which is always even
    assign shifted0 = {{127{1'b0}}, layer0} << {offset[6:1], 1'b0};
    assign shifted1 = {{127{1'b0}}, layer1} << {offset[6:1], 1'b0};

    assign low_mask = qm6 ? {2'b00, {126{1'b1}}} : {128{1'b1}};
    assign joined0  = acc0 | (shifted0[127:0] & low_mask);
    assign joined1  = acc1 | (shifted1[127:0] & low_mask);

    assign carry0 = qm6 ? {{(128-WIDTH){1'b0}}, shifted0[WIDTH+125:126]} : {{(129-WIDTH){1'b0}}, shifted0[WIDTH+126:128]};
    assign carry1 = qm6 ? {{(128-WIDTH){1'b0}}, shifted1[WIDTH+125:126]} : {{(129-WIDTH){1'b0}}, shifted1[WIDTH+126:128]};

    assign any_bits = (sum != 8'd0);

    // write on a full word, on the last beat, and for the carry of a last beat
    assign word_write     = flush | (beat & (crossing | (last & any_bits)));
    assign word_addr      = addr;
    assign word0          = flush ? acc0 : joined0;
    assign word1          = flush ? acc1 : joined1;
    assign flush_pending  = flush;
    assign symbol_written = flush | (beat & last & ~(crossing & (sum_wrapped != 8'd0)));

    always @(posedge clk) begin
        if (!rst_n) begin
            offset <= 7'd0;
            addr   <= 8'd0;
            flush  <= 1'b0;
        end else if (flush) begin
            offset <= 7'd0;
            addr   <= 8'd0;
            flush  <= 1'b0;
        end else if (beat) begin
            if (last & ~(crossing & (sum_wrapped != 8'd0))) begin
                offset <= 7'd0;
                addr   <= 8'd0;
            end else if (crossing) begin
                offset <= sum_wrapped[6:0];
                addr   <= addr + 8'd1;
            end else begin
                offset <= sum[6:0];
            end
            flush <= last & crossing & (sum_wrapped != 8'd0);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            acc0 <= 128'd0;
            acc1 <= 128'd0;
        end else if (flush) begin
            acc0 <= 128'd0;
            acc1 <= 128'd0;
        end else if (beat) begin
            if (last & ~(crossing & (sum_wrapped != 8'd0))) begin
                acc0 <= 128'd0;
                acc1 <= 128'd0;
            end else if (crossing) begin
                acc0 <= carry0;
                acc1 <= carry1;
            end else begin
                acc0 <= joined0;
                acc1 <= joined1;
            end
        end
    end

endmodule
