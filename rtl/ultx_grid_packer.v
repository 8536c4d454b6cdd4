// Grid packer control. It counts the REs of one symbol into 128-bit words,
// both layers in step, and tells the two lanes where each beat goes and
// when a finished word is written from their accumulators. A word holds
// floor(128 / Qm) REs, so with 64QAM the top two bits stay zero. The word
// is counted in REs rather than bits, so a beat's fit needs no multiply.
module ultx_grid_packer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] qm,
    input  wire       fill_pair,
    input  wire       consume,
    input  wire [3:0] nre,
    input  wire       last,
    output reg        word_write,
    output reg  [7:0] word_addr,
    output reg        word_pair,
    output reg        flush,
    output wire       flush_next,
    output wire       symbol_written,
    output wire [6:0] offset_next,
    output wire [1:0] base_next,
    output wire [1:0] select_next
);

    localparam BASE_ZERO  = 2'd0;
    localparam BASE_ACC   = 2'd1;
    localparam BASE_CARRY = 2'd2;

    reg  [6:0] fill;
    reg  [6:0] room;
    reg  [6:0] offset;
    reg  [7:0] addr;

    wire       q2;
    wire       q4;
    wire       q6;
    wire [6:0] per_word;
    wire [6:0] count;
    wire       crossing;
    wire [6:0] over;
    wire       spill;
    wire       symbol_end;
    wire       write_next;
    wire [6:0] count_bits;
    wire [6:0] over_bits;

    // x times Qm, for the few bits of a beat
    function automatic [6:0] times_qm;
        input [6:0] x;
        input       is2;
        input       is4;
        input       is6;
        begin
            times_qm = is2 ? {x[5:0], 1'b0} :
                       is4 ? {x[4:0], 2'b00} :
                       is6 ? ({x[4:0], 2'b00} + {x[5:0], 1'b0}) :
                       {x[3:0], 3'b000};
        end
    endfunction

    assign q2       = (qm == 4'd2);
    assign q4       = (qm == 4'd4);
    assign q6       = (qm == 4'd6);
    assign per_word = q2 ? 7'd64 : q4 ? 7'd32 : q6 ? 7'd21 : 7'd16;

    assign count      = {3'd0, nre};
    assign crossing   = (count >= room);
    assign over       = count - room;
    assign spill      = crossing & (over != 7'd0);
    assign symbol_end = consume & last & ~spill;

    // A word is written when full, on the last beat, and for the carry of a
    // last beat, which costs the multiplexer one cycle.
    assign flush_next     = consume & last & spill;
    assign symbol_written = flush | symbol_end;
    assign write_next     = flush | (consume & (crossing | (last & ((fill != 7'd0) | (nre != 4'd0)))));
    assign select_next    = {write_next & fill_pair, write_next & ~fill_pair};

    assign count_bits  = times_qm(count, q2, q4, q6);
    assign over_bits   = times_qm(over, q2, q4, q6);
    assign offset_next = (flush | symbol_end) ? 7'd0 :
                         (consume & crossing) ? over_bits :
                         consume ? offset + count_bits :
                         offset;

    // what the lanes' accumulators start from in the next cycle
    assign base_next = (flush | symbol_end) ? BASE_ZERO :
                       (consume & crossing) ? BASE_CARRY :
                       BASE_ACC;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill   <= 7'd0;
            room   <= per_word;
            offset <= 7'd0;
            addr   <= 8'd0;
            flush  <= 1'b0;
        end else begin
            offset <= offset_next;
            flush  <= flush_next;
            if (flush | symbol_end) begin
                fill <= 7'd0;
                room <= per_word;
                addr <= 8'd0;
            end else if (consume & crossing) begin
                fill <= over;
                room <= per_word - over;
                addr <= addr + 8'd1;
            end else if (consume) begin
                fill <= fill + count;
                room <= room - count;
            end else begin
                room <= per_word - fill;
            end
        end
    end

    // write request
    always @(posedge clk) begin
        if (!rst_n) begin
            word_write <= 1'b0;
        end else begin
            word_write <= write_next;
        end
    end

    always @(posedge clk) begin
        if (flush | consume) begin
            word_addr <= addr;
            word_pair <= fill_pair;
        end
    end

endmodule
