// 1,024:1 bit selector
module ultx_enc_selector (
    input  wire [1023:0] data,
    input  wire [9:0]    index,
    output wire          selected
);

    // We decode three index bits at a time and merge eight-way AND-OR
    // groups. The library has AO222 but no MUX2, and this maps to about
    // half the cells of a tree of two-way selects.
    wire [7:0] first_hot = 8'd1 << index[2:0];
    wire [7:0] second_hot = 8'd1 << index[5:3];
    wire [7:0] third_hot = 8'd1 << index[8:6];
    wire [1:0] fourth_hot = 2'd1 << index[9];

    reg [127:0] first;
    reg [15:0]  second;
    reg [1:0]   third;
    integer     group;
    integer     member;

    always @(*) begin
        for (group = 0; group < 128; group = group + 1) begin
            first[group] = 1'b0;
            for (member = 0; member < 8; member = member + 1) begin
                first[group] = first[group] | (data[group * 8 + member] & first_hot[member]);
            end
        end
        for (group = 0; group < 16; group = group + 1) begin
            second[group] = 1'b0;
            for (member = 0; member < 8; member = member + 1) begin
                second[group] = second[group] | (first[group * 8 + member] & second_hot[member]);
            end
        end
        for (group = 0; group < 2; group = group + 1) begin
            third[group] = 1'b0;
            for (member = 0; member < 8; member = member + 1) begin
                third[group] = third[group] | (second[group * 8 + member] & third_hot[member]);
            end
        end
    end

    assign selected = (third[0] & fourth_hot[0]) | (third[1] & fourth_hot[1]);

endmodule
