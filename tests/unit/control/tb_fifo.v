// Readout FIFO testbench: random rates on both clocks and resets of each pin
`timescale 1ps / 1ps

module tb_fifo;

    integer write_half = 472;
    integer read_half = 1017;

    reg core_clk = 1'b0;
    reg out_clk = 1'b0;
    always #(write_half) core_clk = ~core_clk;
    always #(read_half) out_clk = ~out_clk;

    reg core_pin_n = 1'b0;
    reg out_pin_n = 1'b0;
    wire core_reset_n;
    wire out_reset_n;
    wire core_view_n;

    // reset wiring of the top level
    ultx_reset_sync u_core_sync (.clk (core_clk), .reset_pin_n (core_pin_n & out_pin_n), .rst_n (core_reset_n));
    ultx_reset_sync u_out_sync (.clk (out_clk), .reset_pin_n (out_pin_n), .rst_n (out_reset_n));
    ultx_sync2 #(.WIDTH (1)) u_view_sync (.clk (out_clk), .rst_n (out_reset_n), .d (core_pin_n), .q (core_view_n));

    reg  [1:0] write_reset_n;
    always @(posedge core_clk) write_reset_n <= {write_reset_n[0], core_reset_n};

    wire read_reset_n = out_reset_n & core_view_n;

    reg         fifo_wvalid = 1'b0;
    wire        fifo_wready;
    reg  [28:0] fifo_wdata = 29'd0;
    wire        fifo_rvalid;
    reg         fifo_rready = 1'b0;
    wire [28:0] fifo_rdata;

    ultx_async_fifo dut (
        .wr_clk (core_clk), .wr_rst_n (write_reset_n[1]), .rd_clk (out_clk), .rd_rst_n (read_reset_n),
        .scan_en (1'b0),
        .fifo_wvalid (fifo_wvalid), .fifo_wready (fifo_wready), .fifo_wdata (fifo_wdata),
        .fifo_rvalid (fifo_rvalid), .fifo_rready (fifo_rready), .fifo_rdata (fifo_rdata)
    );

    integer seed = 1;
    integer mode = 0;
    integer errors = 0;
    integer write_percent = 50;
    integer read_percent = 50;
    integer epoch = 0;
    integer written = 0;
    integer read_count = 0;
    integer resets = 0;
    integer first_write_delay = 0;
    integer max_first_write = 0;

    function integer pick;
        input integer limit;
        integer value;
        begin
            value = $random(seed);
            if (value < 0) begin
                value = -value;
            end
            pick = value % (limit + 1);
        end
    endfunction

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 10) begin
                $display("FAIL at %0t: %0s", $time, message);
            end
        end
    endtask

    // writer: entry = {epoch, sequence}
    reg  [23:0] write_sequence = 24'd0;
    reg         write_reset_seen = 1'b1;
    reg         write_taken = 1'b0;

    reg write_reset_last = 1'b0;

    // The write side leaves reset two core edges after the writer's domain,
    // and a writer never offers while its own domain is in reset.
    always @(posedge core_clk) begin
        write_reset_last <= ~write_reset_n[1];
        if (!write_reset_n[1]) begin
            if (write_reset_last & fifo_wready) begin
                fail("fifo_wready high in reset");
            end
            write_sequence <= 24'd0;
            write_reset_seen <= 1'b1;
            first_write_delay <= 0;
        end else begin
            if (write_reset_seen) begin
                first_write_delay <= first_write_delay + 1;
            end
            if (fifo_wvalid & fifo_wready) begin
                write_taken = 1'b1;
                write_sequence <= write_sequence + 24'd1;
                written <= written + 1;
                if (write_reset_seen & (first_write_delay > max_first_write)) begin
                    max_first_write <= first_write_delay;
                end
                write_reset_seen <= 1'b0;
            end
        end
    end

    always @(negedge core_clk) begin
        if (!core_reset_n) begin
            fifo_wvalid <= 1'b0;
            write_taken = 1'b0;
        end else if (!fifo_wvalid | write_taken) begin
            write_taken = 1'b0;
            fifo_wvalid <= (pick(99) < write_percent) | write_reset_seen;
            fifo_wdata <= {epoch[4:0], write_sequence};
        end
    end

    // reader: consecutive sequence of the current epoch
    reg  [28:0] read_expect = 29'd0;
    reg         read_reset_last = 1'b0;

    always @(posedge out_clk) begin
        read_reset_last <= ~read_reset_n;
        if (!read_reset_n) begin
            read_expect <= {epoch[4:0], 24'd0};
            if (read_reset_last & fifo_rvalid) begin
                fail("fifo_rvalid high in reset");
            end
        end else if (fifo_rvalid & fifo_rready) begin
            read_count <= read_count + 1;
            if (fifo_rdata != read_expect) begin
                fail("entry out of order or from before a reset");
                $display("  got %h, expected %h", fifo_rdata, read_expect);
            end
            read_expect <= fifo_rdata + 29'd1;
        end
    end

    always @(negedge out_clk) begin
        fifo_rready <= pick(99) < read_percent;
    end

    // one reset of the pins at a random instant, of at least 20 ns
    task pin_reset;
        input core_pin;
        input out_pin;
        input integer length;
        begin
            #(pick(4000));
            epoch = epoch + 1;
            resets = resets + 1;
            if (core_pin) begin
                core_pin_n = 1'b0;
            end
            if (out_pin) begin
                out_pin_n = 1'b0;
            end
            #(length);
            core_pin_n = 1'b1;
            out_pin_n = 1'b1;
        end
    endtask

    integer round;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("mode=%d", mode)) begin
        end
        #(25000);
        core_pin_n = 1'b1;
        out_pin_n = 1'b1;

        for (round = 0; round < 40; round = round + 1) begin
            write_percent = 10 + pick(90);
            read_percent = 10 + pick(90);
            if (round == 20) begin
                write_half = 1017;
                read_half = 472;
            end
            #(5000 + pick(800000));
            case (mode)
                1: pin_reset(1'b1, 1'b0, (round % 2) ? 20000 : 20000 + pick(20000));
                2: pin_reset(1'b0, 1'b1, (round % 2) ? 20000 : 20000 + pick(20000));
                3: pin_reset(1'b1, 1'b1, (round % 2) ? 20000 : 20000 + pick(20000));
                default: begin
                end
            endcase
        end
        read_percent = 100;
        write_percent = 0;
        #(100000);

        if (read_count < 2000) begin
            fail("too few entries crossed");
        end
        if (max_first_write > 2) begin
            fail("first write after a reset came late");
        end
        if (errors == 0) begin
            $display("PASS fifo mode %0d: %0d written, %0d read, %0d resets", mode, written, read_count, resets);
        end else begin
            $display("FAIL fifo mode %0d: %0d errors", mode, errors);
        end
        $finish;
    end

endmodule
