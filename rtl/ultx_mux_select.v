// One placement step's regular RE choice, LANES positions a cycle.
// We track the gap (in available positions) to the next chosen RE and the REs
// left, so a window never needs the absolute index. Steps of at most LANES use
// a precomputed pattern and wrap table, larger steps hit at most once a window.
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
    reg  [11:0]        step;
    reg                short_step;
    reg  [LANES-1:0]   pattern;
    reg  [3*LANES+2:0] wrap;

    reg  [LANES-1:0]   pattern_next;
    reg  [3*LANES+2:0] wrap_next;
    reg  [3:0]         avail_count;
    reg  [4*LANES-1:0] rank;
    reg  [LANES-1:0]   rank_hit;
    reg  [LANES-1:0]   cand;
    reg  [3:0]         earlier;
    reg  [3:0]         cand_count;
    reg  [11:0]        gap_next;
    reg  [11:0]        left_next;
    reg  [3:0]         overshoot;
    integer            lane;
    integer            other;
    integer            value;
    integer            spot;

    // pattern and wrap table for short steps
    always @(*) begin
        pattern_next = {{(LANES-1){1'b0}}, 1'b1};
        wrap_next = {(3*LANES+3){1'b0}};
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
        end
    end

    // ranks of the available positions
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
    end

    // ranks that fall on a chosen RE
    always @(*) begin
        rank_hit = {LANES{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (other = 0; other <= lane; other = other + 1) begin
                if (gap == other) begin
                    rank_hit[lane] = pattern[lane-other];
                end
            end
        end
    end

    // chosen lanes, capped by the REs left
    always @(*) begin
        cand_count = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            cand[lane] = avail[lane] & rank_hit[rank[4*lane +: 4]];
            if (lane < avail_count) begin
                cand_count = cand_count + rank_hit[lane];
            end
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            earlier = 4'd0;
            for (other = 0; other < lane; other = other + 1) begin
                earlier = earlier + cand[other];
            end
            hit[lane] = cand[lane] & ({8'd0, earlier} < left);
        end
    end

    // state after this window; gap + step does not wait for the count
    wire [11:0] gap_step = gap + step;

    always @(*) begin
        overshoot = avail_count - gap[3:0];
        if (gap >= {8'd0, avail_count}) begin
            gap_next = gap - {8'd0, avail_count};
        end else if (short_step) begin
            gap_next = {9'd0, wrap[3*overshoot +: 3]};
        end else begin
            gap_next = gap_step - {8'd0, avail_count};
        end
        if ({8'd0, cand_count} >= left) begin
            left_next = 12'd0;
        end else begin
            left_next = left - {8'd0, cand_count};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            left <= 12'd0;
        end else if (load) begin
            left <= load_count;
        end else if (advance) begin
            left <= left_next;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            gap <= 12'd0;
            step <= load_step;
            short_step <= load_step <= LANES;
            pattern <= pattern_next;
            wrap <= wrap_next;
        end else if (advance) begin
            gap <= gap_next;
        end
    end

endmodule
