// Codeword bit indices for rate matching and channel interleaving, four a cycle
//
// We walk the triangle of the coded-bit interleaver (38.212 clause 5.4.1.3)
// column by column, four rows a cycle, and end a group at the column's end
// instead of carrying lanes into the next column. Each lane's index e then
// goes through bit selection (modulo N, or N - E further on when puncturing)
// and the sub-block interleaver to a bit index of the codeword register. The
// sequential mode gives e_0, e_1 and so on in order, for the Reed-Muller code
// and for zero jobs.
module ultx_enc_interleaver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        sequential,
    input  wire        subblock,
    input  wire [14:0] length,
    input  wire [8:0]  triangle,
    input  wire [9:0]  offset,
    input  wire [3:0]  log_n,
    output reg  [3:0]  index_valid,
    output reg  [39:0] index,
    output wire        busy
);

    // triangle walk
    reg         run;
    reg  [8:0]  column;
    reg  [8:0]  rows_left;
    reg  [8:0]  step;
    reg  [15:0] first;
    reg  [16:0] ahead;
    reg  [11:0] ahead_step;

    // ahead is the index four rows on and ahead_step what it grows by after
    // that, so the decision to stay in the column is one compare of registers
    wire [16:0] length_wide = {2'b00, length};
    wire        ahead_fits = ahead < length_wide;
    wire        stay = sequential ? ahead_fits : (ahead_fits & (rows_left > 9'd4));
    wire [8:0]  next_column = column + 9'd1;
    wire        more_columns = (next_column < triangle) & ({6'd0, next_column} < length);
    wire [16:0] triangle_times4 = {6'd0, triangle, 2'b00};
    wire [16:0] column_ahead = {8'd0, next_column} + triangle_times4 - 17'd6;
    wire [11:0] column_step = triangle_times4[11:0] - 12'd22;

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
            ahead <= sequential ? 17'd4 : (triangle_times4 - 17'd6);
            ahead_step <= column_step;
        end else if (run & stay) begin
            first <= ahead[15:0];
            ahead <= sequential ? (ahead + 17'd4) : (ahead + {{5{ahead_step[11]}}, ahead_step});
            ahead_step <= ahead_step - 12'd16;
            step <= step - 9'd4;
            rows_left <= rows_left - 9'd4;
        end else if (run) begin
            column <= next_column;
            rows_left <= triangle - next_column;
            step <= triangle;
            first <= {7'd0, next_column};
            ahead <= column_ahead;
            ahead_step <= column_step;
        end
    end

    // lane indices: e of row i0 + l is e of row i0 plus l*step - l*(l-1)/2
    wire [10:0] step_wide = {2'b00, step};
    wire [63:0] lane_add;

    assign lane_add[15:0]  = 16'd0;
    assign lane_add[31:16] = sequential ? 16'd1 : {5'd0, step_wide};
    assign lane_add[47:32] = sequential ? 16'd2 : {4'd0, step_wide, 1'b0} - 16'd1;
    assign lane_add[63:48] = sequential ? 16'd3 : {4'd0, step_wide, 1'b0} + {5'd0, step_wide} - 16'd3;

    reg         lanes_live;
    reg  [3:0]  lane_ok;
    reg  [63:0] lane_e;

    always @(posedge clk) begin
        if (!rst_n) begin
            lanes_live <= 1'b0;
        end else begin
            lanes_live <= run;
        end
    end

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_ok[lane] <= run & (sequential | (rows_left > lane));
            lane_e[lane * 16 +: 16] <= first + lane_add[lane * 16 +: 16];
        end
    end

    // bit selection
    wire [9:0] size_mask = ~(10'h3ff << log_n);
    reg        select_live;
    reg  [3:0] select_valid;
    reg [39:0] selected;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_live <= 1'b0;
        end else begin
            select_live <= lanes_live;
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            select_valid[lane] <= lanes_live & lane_ok[lane] & (lane_e[lane * 16 +: 16] < {1'b0, length});
            selected[lane * 10 +: 10] <= (lane_e[lane * 16 +: 10] + offset) & size_mask;
        end
    end

    // sub-block interleaver, and the codeword copy in the top N bits
    wire [39:0] interleaved;

    genvar column_lane;
    generate
        for (column_lane = 0; column_lane < 4; column_lane = column_lane + 1) begin : g_subblock
            ultx_enc_subblock #(
                .INVERSE (0)
            ) u_subblock (
                .index  (selected[column_lane * 10 +: 10]),
                .log_n  (log_n),
                .mapped (interleaved[column_lane * 10 +: 10])
            );
        end
    endgenerate

    reg index_live;

    always @(posedge clk) begin
        if (!rst_n) begin
            index_live <= 1'b0;
            index_valid <= 4'd0;
        end else begin
            index_live <= select_live;
            index_valid <= select_live ? select_valid : 4'd0;
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            index[lane * 10 +: 10] <= (subblock ? interleaved[lane * 10 +: 10] : selected[lane * 10 +: 10]) | ~size_mask;
        end
    end

    assign busy = run | lanes_live | select_live | index_live;

endmodule
