// Codeword bit indices for rate matching and channel interleaving
//
// We walk the triangle of the coded-bit interleaver (38.212 clause 5.4.1.3)
// column by column, SELECTORS rows a cycle, and end a group at the column's
// end instead of carrying lanes into the next column. Each lane's index e then
// goes through bit selection (modulo N, or N - E further on when puncturing)
// and the sub-block interleaver to a bit index of the codeword register. The
// sequential mode gives e_0, e_1 and so on in order, for the Reed-Muller code
// and for zero jobs.
module ultx_enc_interleaver #(
    parameter SELECTORS = 4
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        start,
    input  wire                        sequential,
    input  wire                        subblock,
    input  wire [14:0]                 length,
    input  wire [8:0]                  triangle,
    input  wire [9:0]                  offset,
    input  wire [5:0]                  size_hot,
    input  wire [9:0]                  size_mask,
    output reg  [SELECTORS - 1:0]      index_valid,
    output reg  [SELECTORS * 10 - 1:0] index,
    output wire                        busy
);

    // Going S rows down a column adds S * step - GROUP_BEND to e, where step
    // is the row length, and the next group's step is S shorter.
    localparam integer GROUP_BEND = SELECTORS * (SELECTORS - 1) / 2;
    localparam integer GROUP_SQUARE = SELECTORS * SELECTORS;

    // triangle walk
    reg         run;
    reg  [8:0]  next_column;
    reg  [8:0]  rows_left;
    reg  [15:0] first;
    reg  [16:0] ahead;
    reg  [13:0] ahead_step;
    reg  [16:0] ahead_gap;
    reg         rows_more;
    reg  [16:0] group_start;
    reg  [13:0] group_step;
    reg  [16:0] group_gap;

    // ahead is e one group on and ahead_step what it grows by after that
    // (SELECTORS throughout in the sequential mode). ahead_gap is ahead - E_r,
    // so its sign says whether the next group starts inside the block and the
    // decision to stay in the column comes from registers.
    wire        stay = ahead_gap[16] & (sequential | rows_more);
    wire        more_columns = (next_column < triangle) & ({6'd0, next_column} < length);
    wire [16:0] ahead_stay = ahead + {{3{ahead_step[13]}}, ahead_step};
    wire [16:0] gap_stay = ahead_gap + {{3{ahead_step[13]}}, ahead_step};
    wire [16:0] ahead_column = {8'd0, next_column} + group_start;
    wire [16:0] gap_column = {8'd0, next_column} + group_gap;
    wire [8:0]  rows_stay = rows_left - SELECTORS;
    wire [8:0]  rows_column = triangle - next_column;

    // constants of the block, kept in registers off the walk's paths
    wire [16:0] triangle_group = {8'd0, triangle} * SELECTORS;

    always @(posedge clk) begin
        group_start <= sequential ? SELECTORS : (triangle_group - GROUP_BEND);
        group_step <= sequential ? SELECTORS : (triangle_group[13:0] - GROUP_SQUARE - GROUP_BEND);
        group_gap <= (sequential ? SELECTORS : (triangle_group - GROUP_BEND)) - {2'b00, length};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (start) begin
            run <= length != 15'd0;
        end else if (run & ~stay) begin
            run <= ~sequential & more_columns;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            next_column <= 9'd1;
            rows_left <= triangle;
            first <= 16'd0;
            ahead <= group_start;
            ahead_step <= group_step;
            ahead_gap <= group_gap;
            rows_more <= triangle > SELECTORS;
        end else if (run & stay) begin
            rows_left <= rows_stay;
            first <= ahead[15:0];
            ahead <= ahead_stay;
            ahead_step <= sequential ? ahead_step : (ahead_step - GROUP_SQUARE);
            ahead_gap <= gap_stay;
            rows_more <= rows_stay > SELECTORS;
        end else if (run) begin
            next_column <= next_column + 9'd1;
            rows_left <= rows_column;
            first <= {7'd0, next_column};
            ahead <= ahead_column;
            ahead_step <= group_step;
            ahead_gap <= gap_column;
            rows_more <= rows_column > SELECTORS;
        end
    end

    // lane l of a group is e of its first row plus l * step - l * (l - 1) / 2
    reg         lanes_live;
    reg  [SELECTORS - 1:0]      lane_ok;
    reg  [SELECTORS * 16 - 1:0] lane_e;
    reg         select_live;
    reg  [SELECTORS - 1:0]      select_valid;
    reg  [SELECTORS * 10 - 1:0] selected;
    reg         index_live;
    wire [SELECTORS * 10 - 1:0] interleaved;

    always @(posedge clk) begin
        if (!rst_n) begin
            lanes_live <= 1'b0;
            select_live <= 1'b0;
            index_live <= 1'b0;
            index_valid <= {SELECTORS{1'b0}};
        end else begin
            lanes_live <= run;
            select_live <= lanes_live;
            index_live <= select_live;
            index_valid <= select_live ? select_valid : {SELECTORS{1'b0}};
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < SELECTORS; lane = lane + 1) begin : g_lane
            reg  [11:0] lane_add;
            reg  [11:0] lane_column;

            always @(posedge clk) begin
                lane_column <= sequential ? lane : ({3'd0, triangle} * lane - lane * (lane - 1) / 2);
            end

            always @(posedge clk) begin
                if (start | (run & ~stay)) begin
                    lane_add <= lane_column;
                end else if (run & ~sequential) begin
                    lane_add <= lane_add - lane * SELECTORS;
                end
            end

            always @(posedge clk) begin
                lane_ok[lane] <= run & (sequential | (rows_left > lane));
                lane_e[lane * 16 +: 16] <= first + {4'd0, lane_add};
            end

            // bit selection
            always @(posedge clk) begin
                select_valid[lane] <= lanes_live & lane_ok[lane] & (lane_e[lane * 16 +: 16] < {1'b0, length});
                selected[lane * 10 +: 10] <= (lane_e[lane * 16 +: 10] + offset) & size_mask;
            end

            // sub-block interleaver, and the codeword copy in the top N bits
            ultx_enc_subblock #(
                .INVERSE (0)
            ) u_subblock (
                .index    (selected[lane * 10 +: 10]),
                .size_hot (size_hot),
                .mapped   (interleaved[lane * 10 +: 10])
            );

            always @(posedge clk) begin
                index[lane * 10 +: 10] <= (subblock ? interleaved[lane * 10 +: 10] : selected[lane * 10 +: 10]) | ~size_mask;
            end
        end
    endgenerate

    assign busy = run | lanes_live | select_live | index_live;

endmodule
