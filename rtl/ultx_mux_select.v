// One placement step's regular RE choice, LANES positions a cycle.
// We track the gap (in available positions) to the next chosen RE and the REs
// left, so a window never needs the absolute index. Steps of at most LANES use
// a precomputed pattern and wrap table, larger steps hit at most once a window.
// Everything that depends only on the state is worked out for each possible
// window count while the window's own ranks are counted, and the two meet in
// the last few gates.
module ultx_mux_select #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             load,
    input  wire [11:0]      load_count,
    input  wire [11:0]      load_step,
    input  wire             advance,
    input  wire [LANES-1:0] avail,
    output reg  [LANES-1:0] hit
);

    reg  [11:0]        gap;
    reg  [11:0]        left;
    reg                gap_high;
    reg                left_high;
    reg  [11:0]        step;
    reg  [7:0]         step_high_less;
    reg                step_high;
    reg                step_two;
    reg                short_step;
    // Rank 0 is always chosen and one RE lies below rank 1 for every step,
    // so pattern[0] and below[7:0] are the constants 1 and 8'h10; only the
    // other bits are registers, each with a partner in the netlist.
    reg  [LANES-1:1]   pattern_high;
    wire [LANES-1:0]   pattern = {pattern_high, 1'b1};
    reg  [3*LANES+2:0] wrap;
    reg  [4*LANES+3:8] below_high;
    wire [4*LANES+3:0] below = {below_high, 8'h10};

    reg  [LANES-1:0]   pattern_next;
    reg  [3*LANES+2:0] wrap_next;
    reg  [4*LANES+3:0] below_next;
    integer            lane;
    integer            other;
    integer            value;
    integer            spot;

    // Pattern and wrap table for short steps, and the chosen REs among the
    // first t positions from the gap, ceil(t / step), for any step.
    always @(*) begin
        pattern_next = {{(LANES-1){1'b0}}, 1'b1};
        wrap_next = {(3*LANES+3){1'b0}};
        for (spot = 0; spot <= LANES; spot = spot + 1) begin
            below_next[4*spot +: 4] = (spot != 0);
        end
        for (value = 1; value <= LANES; value = value + 1) begin
            for (spot = 0; spot <= LANES; spot = spot + 1) begin
                if (load_step == value) begin
                    wrap_next[3*spot +: 3] = (value - (spot % value)) % value;
                end
            end
            for (spot = 0; spot < LANES; spot = spot + 1) begin
                if (load_step == value) begin
                    pattern_next[spot] = (spot % value) == 0;
                end
            end
            for (spot = 0; spot <= LANES; spot = spot + 1) begin
                if (load_step == value) begin
                    below_next[4*spot +: 4] = (spot + value - 1) / value;
                end
            end
        end
    end

    // State side, worked out for every possible count of available
    // positions k: the REs chosen below rank k, and the next gap and REs left.
    // The window only picks one of them by its count.
    wire [7:0]       gap_high_less = gap[11:4] - 8'd1;
    wire [7:0]       left_high_less = left[11:4] - 8'd1;
    wire             gap_two = gap[11:5] != 7'd0;
    wire             left_two = left[11:5] != 7'd0;
    reg  [LANES-1:0] chosen;
    reg  [LANES-1:0] kept;
    reg  [4*(LANES+1)-1:0]  chosen_below;
    reg  [12*(LANES+1)-1:0] gap_after;
    reg  [12*(LANES+1)-1:0] left_after;
    reg  [LANES:0]          gap_high_after;
    reg  [LANES:0]          left_high_after;
    reg  [3:0]       over;
    reg  [4:0]       gap_low;
    reg  [4:0]       left_low;
    reg  [4:0]       step_low;
    reg              passed;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            chosen[lane] = 1'b0;
            for (other = 0; other <= lane; other = other + 1) begin
                if (!gap_high && (gap[3:0] == other)) begin
                    chosen[lane] = pattern[lane-other];
                end
            end
        end
        for (spot = 0; spot <= LANES; spot = spot + 1) begin
            passed = ~gap_high & (gap[3:0] < spot);
            over = spot - gap[3:0];
            chosen_below[4*spot +: 4] = passed ? below[4*over +: 4] : 4'd0;

            gap_low = {1'b0, gap[3:0]} - spot;
            step_low = {1'b0, step[3:0]} - {1'b0, over};
            if (!passed) begin
                gap_after[12*spot +: 12] = {gap_low[4] ? gap_high_less : gap[11:4], gap_low[3:0]};
            end else if (short_step) begin
                gap_after[12*spot +: 12] = {9'd0, wrap[3*over +: 3]};
            end else begin
                gap_after[12*spot +: 12] = {step_low[4] ? step_high_less : step[11:4], step_low[3:0]};
            end

            left_low = {1'b0, left[3:0]} - {1'b0, chosen_below[4*spot +: 4]};
            if (!left_high && left_low[4]) begin
                left_after[12*spot +: 12] = 12'd0;
            end else begin
                left_after[12*spot +: 12] = {left_low[4] ? left_high_less : left[11:4], left_low[3:0]};
            end
            if (!passed) begin
                gap_high_after[spot] = gap_low[4] ? gap_two : gap_high;
            end else if (short_step) begin
                gap_high_after[spot] = 1'b0;
            end else begin
                gap_high_after[spot] = step_low[4] ? step_two : step_high;
            end
            left_high_after[spot] = left_low[4] ? left_two : left_high;
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            kept[lane] = chosen[lane] & (left_high | (chosen_below[4*lane +: 4] < left[3:0]));
        end
    end

    // window side: rank of every available position
    reg [4*LANES-1:0] rank;
    reg [3:0]         avail_count;
    reg [11:0]        gap_next;
    reg [11:0]        left_next;
    reg               gap_high_next;
    reg               left_high_next;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            rank[4*lane +: 4] = 4'd0;
            for (other = 0; other < lane; other = other + 1) begin
                rank[4*lane +: 4] = rank[4*lane +: 4] + avail[other];
            end
        end
        avail_count = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            avail_count = avail_count + avail[lane];
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            hit[lane] = avail[lane] & kept[rank[4*lane +: 4]];
        end
        gap_next = gap_after[11:0];
        left_next = left_after[11:0];
        gap_high_next = gap_high_after[0];
        left_high_next = left_high_after[0];
        for (spot = 1; spot <= LANES; spot = spot + 1) begin
            if (avail_count == spot) begin
                gap_next = gap_after[12*spot +: 12];
                left_next = left_after[12*spot +: 12];
                gap_high_next = gap_high_after[spot];
                left_high_next = left_high_after[spot];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            left <= 12'd0;
            left_high <= 1'b0;
        end else if (load) begin
            left <= load_count;
            left_high <= load_count[11:4] != 8'd0;
        end else if (advance) begin
            left <= left_next;
            left_high <= left_high_next;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            gap <= 12'd0;
            gap_high <= 1'b0;
            step <= load_step;
            step_high_less <= load_step[11:4] - 8'd1;
            step_high <= load_step[11:4] != 8'd0;
            step_two <= load_step[11:4] > 8'd1;
            short_step <= load_step <= LANES;
            pattern_high <= pattern_next[LANES-1:1];
            wrap <= wrap_next;
            below_high <= below_next[4*LANES+3:8];
        end else if (advance) begin
            gap <= gap_next;
            gap_high <= gap_high_next;
        end
    end

endmodule
