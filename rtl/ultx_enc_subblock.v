// Sub-block interleaver index J(n) of 38.212 clause 5.4.1.1, or its inverse
module ultx_enc_subblock #(
    parameter INVERSE = 0
) (
    input  wire [9:0] index,
    input  wire [3:0] log_n,
    output wire [9:0] mapped
);

    // move the five block bits to the top, whatever N is
    wire [3:0] spare = 4'd10 - log_n;
    wire [9:0] aligned = index << spare;
    reg  [4:0] block;

    always @(*) begin
        if (INVERSE == 0) begin
            case (aligned[9:5])
                5'd3:    block = 5'd4;
                5'd4:    block = 5'd3;
                5'd9:    block = 5'd16;
                5'd10:   block = 5'd9;
                5'd11:   block = 5'd17;
                5'd12:   block = 5'd10;
                5'd13:   block = 5'd18;
                5'd14:   block = 5'd11;
                5'd15:   block = 5'd19;
                5'd16:   block = 5'd12;
                5'd17:   block = 5'd20;
                5'd18:   block = 5'd13;
                5'd19:   block = 5'd21;
                5'd20:   block = 5'd14;
                5'd21:   block = 5'd22;
                5'd22:   block = 5'd15;
                5'd27:   block = 5'd28;
                5'd28:   block = 5'd27;
                default: block = aligned[9:5];
            endcase
        end else begin
            case (aligned[9:5])
                5'd3:    block = 5'd4;
                5'd4:    block = 5'd3;
                5'd9:    block = 5'd10;
                5'd10:   block = 5'd12;
                5'd11:   block = 5'd14;
                5'd12:   block = 5'd16;
                5'd13:   block = 5'd18;
                5'd14:   block = 5'd20;
                5'd15:   block = 5'd22;
                5'd16:   block = 5'd9;
                5'd17:   block = 5'd11;
                5'd18:   block = 5'd13;
                5'd19:   block = 5'd15;
                5'd20:   block = 5'd17;
                5'd21:   block = 5'd19;
                5'd22:   block = 5'd21;
                5'd27:   block = 5'd28;
                5'd28:   block = 5'd27;
                default: block = aligned[9:5];
            endcase
        end
    end

    wire [9:0] moved = {block, aligned[4:0]};

    assign mapped = moved >> spare;

endmodule
