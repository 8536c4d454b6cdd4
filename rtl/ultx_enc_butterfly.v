// Half of the 1,024-bit polar transform, applied twice per codeword
module ultx_enc_butterfly (
    input  wire [1023:0] data_in,
    output reg  [1023:0] data_out
);

    // We run the five butterfly stages on index bits 0 to 4 and then swap the
    // two five-bit halves of the index. A second pass through the same logic
    // covers index bits 5 to 9 and swaps the halves back, which gives the
    // full transform of 38.212 clause 5.3.1.2 in two cycles.
    function automatic [1023:0] upper_half;
        input integer level;
        integer position;
        begin
            for (position = 0; position < 1024; position = position + 1) begin
                upper_half[position] = (position & (1 << level)) == 0;
            end
        end
    endfunction

    localparam [1023:0] UPPER0 = upper_half(0);
    localparam [1023:0] UPPER1 = upper_half(1);
    localparam [1023:0] UPPER2 = upper_half(2);
    localparam [1023:0] UPPER3 = upper_half(3);
    localparam [1023:0] UPPER4 = upper_half(4);

    // stages
    wire [1023:0] stage1 = data_in ^ ((data_in >> 1) & UPPER0);
    wire [1023:0] stage2 = stage1 ^ ((stage1 >> 2) & UPPER1);
    wire [1023:0] stage3 = stage2 ^ ((stage2 >> 4) & UPPER2);
    wire [1023:0] stage4 = stage3 ^ ((stage3 >> 8) & UPPER3);
    wire [1023:0] stage5 = stage4 ^ ((stage4 >> 16) & UPPER4);

    // index halves swapped
    integer high;
    integer low;

    always @(*) begin
        for (high = 0; high < 32; high = high + 1) begin
            for (low = 0; low < 32; low = low + 1) begin
                data_out[low * 32 + high] = stage5[high * 32 + low];
            end
        end
    end

endmodule
