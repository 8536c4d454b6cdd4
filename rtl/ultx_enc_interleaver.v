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
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      start,
    input  wire                      sequential,
    input  wire                      subblock,
    input  wire [14:0]               length,
    input  wire [8:0]                triangle,
    input  wire [9:0]                offset,
    input  wire [3:0]                log_n,
    output reg  [SELECTORS - 1:0]    index_valid,
    output reg  [SELECTORS * 10 - 1:0] index,
    output wire                      busy
);

    // S rows on, e grows by S * step less this, and step shrinks by S
    localparam integer GROUP_BEND = SELECTORS * (SELECTORS - 1) / 2;
    localparam integer GROUP_SQUARE = SELECTORS * SELECTORS;

    // triangle walk
    reg         run;
    reg  [8:0]  column;
    reg  [8:0]  rows_left;
    reg  [8:0]  step;
    reg  [15:0] first;
    reg  [16:0] ahead;
    reg  [13:0] ahead_step;

    // ahead is the index one group on and ahead_step what it grows by after
    // that, so the decision to stay in the column is one compare of registers
    wire [16:0] length_wide = {2'b00, length};
    wire        ahead_fits = ahead < length_wide;
    wire        stay = sequential ? ahead_fits : (ahead_fits & (rows_left > SELECTORS));
    wire [8:0]  next_column = column + 9'd1;
    wire        more_columns = (next_column < triangle) & ({6'd0, next_column} < length);
    wire [16:0] triangle_group = {8'd0, triangle} * SELECTORS;
    wire [16:0] column_ahead = {8'd0, next_column} + triangle_group - GROUP_BEND;
    wire [13:0] column_step = triangle_group[13:0] - GROUP_SQUARE - GROUP_BEND;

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
            column <= 9'd0;
            rows_left <= triangle;
            step <= triangle;
            first <= 16'd0;
            ahead <= sequential ? SELECTORS : (triangle_group - GROUP_BEND);
            ahead_step <= column_step;
        end else if (run & stay) begin
            first <= ahead[15:0];
            ahead <= sequential ? (ahead + SELECTORS) : (ahead + {{3{ahead_step[13]}}, ahead_step});
            ahead_step <= ahead_step - GROUP_SQUARE;
            step <= step - SELECTORS;
            rows_left <= rows_left - SELECTORS;
        end else if (run) begin
            column <= next_column;
            rows_left <= triangle - next_column;
            step <= triangle;
            first <= {7'd0, next_column};
            ahead <= column_ahead;
            ahead_step <= column_step;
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
    wire [9:0]  size_mask = ~(10'h3ff << log_n);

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
            wire [15:0] lane_add = sequential ? lane : ({7'd0, step} * lane - lane * (lane - 1) / 2);

            always @(posedge clk) begin
                lane_ok[lane] <= run & (sequential | (rows_left > lane));
                lane_e[lane * 16 +: 16] <= first + lane_add;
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
                .index  (selected[lane * 10 +: 10]),
                .log_n  (log_n),
                .mapped (interleaved[lane * 10 +: 10])
            );

            always @(posedge clk) begin
                index[lane * 10 +: 10] <= (subblock ? interleaved[lane * 10 +: 10] : selected[lane * 10 +: 10]) | ~size_mask;
            end
        end
    endgenerate

    assign busy = run | lanes_live | select_live | index_live;

endmodule
