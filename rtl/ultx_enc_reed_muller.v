// (32, A) block code of 38.212 clause 5.3.3.3
module ultx_enc_reed_muller (
    input  wire [10:0] bits,
    output wire [31:0] code
);

    // Rows of Table 5.3.3.3-1 as printed, M(i,0) leftmost, so the payload
    // is reversed before the masks are applied.
    function automatic [10:0] basis;
        input [4:0] row;
        begin
            case (row)
                5'd0:  basis = 11'b11000000001;
                5'd1:  basis = 11'b11100000011;
                5'd2:  basis = 11'b10010010111;
                5'd3:  basis = 11'b10110000101;
                5'd4:  basis = 11'b11110001001;
                5'd5:  basis = 11'b11001011101;
                5'd6:  basis = 11'b10101010111;
                5'd7:  basis = 11'b10011001101;
                5'd8:  basis = 11'b11011001011;
                5'd9:  basis = 11'b10111010011;
                5'd10: basis = 11'b10100111011;
                5'd11: basis = 11'b11100110101;
                5'd12: basis = 11'b10010101111;
                5'd13: basis = 11'b11010101011;
                5'd14: basis = 11'b10001101001;
                5'd15: basis = 11'b11001111011;
                5'd16: basis = 11'b11101110010;
                5'd17: basis = 11'b10011100100;
                5'd18: basis = 11'b11011111000;
                5'd19: basis = 11'b10000110000;
                5'd20: basis = 11'b10100010001;
                5'd21: basis = 11'b11010000011;
                5'd22: basis = 11'b10001001101;
                5'd23: basis = 11'b11101000111;
                5'd24: basis = 11'b11111011110;
                5'd25: basis = 11'b11000111001;
                5'd26: basis = 11'b10110100110;
                5'd27: basis = 11'b11110101110;
                5'd28: basis = 11'b10101110100;
                5'd29: basis = 11'b10111111100;
                5'd30: basis = 11'b11111111111;
                default: basis = 11'b10000000000;
            endcase
        end
    endfunction

    wire [10:0] reversed;

    genvar position;
    generate
        for (position = 0; position < 11; position = position + 1) begin : g_reverse
            assign reversed[position] = bits[10 - position];
        end
    endgenerate

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : g_row
            assign code[row] = ^(basis(row) & reversed);
        end
    endgenerate

endmodule
