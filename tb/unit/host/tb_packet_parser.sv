// ============================================================================
// tb_packet_parser.sv
// Packet parser against a register model
// ============================================================================

`timescale 1ps / 1ps

module tb_packet_parser;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #5000 clk = !clk;

    // ========================================================================
    // DUT
    // ========================================================================

    logic        rx_valid = 1'b0;
    logic        rx_ready;
    logic [31:0] rx_data = '0;
    logic        rx_malformed = 1'b0;
    logic        req_valid;
    logic        req_ready;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        core_down = 1'b0;
    logic        resp_valid;
    logic        resp_ready;
    logic [1:0]  resp_status;
    logic [31:0] resp_rdata;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [31:0] out_data;
    logic        out_last;

    packet_parser dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .rx_valid     (rx_valid),
        .rx_ready     (rx_ready),
        .rx_data      (rx_data),
        .rx_malformed (rx_malformed),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .core_down    (core_down),
        .resp_valid   (resp_valid),
        .resp_ready   (resp_ready),
        .resp_status  (resp_status),
        .resp_rdata   (resp_rdata),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last)
    );

    // ========================================================================
    // Random numbers
    // ========================================================================

    int unsigned seed = 32'h0C0F_FEE1;

    function automatic int unsigned random_next();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    int errors = 0;
    int plant  = 0;

    // ========================================================================
    // Register model behind the core crossing
    // ========================================================================

    // 0x0000-0x00FF OK, 0x0100-0x01FF REFUSED, anything else ADDRESS
    logic [31:0] registers [256];
    logic [1:0]  status_queue [$];
    logic [31:0] data_queue   [$];
    int          latency      [$];
    bit          responder_stall = 1'b0;
    int          delivered_ok = 0;
    logic        req_gate = 1'b0;
    logic        head_valid = 1'b0;
    logic [1:0]  head_status = '0;
    logic [31:0] head_data = '0;

    function automatic logic [1:0] model_status(input logic [15:0] address);
        if (address < 16'h0100)      return 2'd0;
        else if (address < 16'h0200) return 2'd2;
        else                         return 2'd1;
    endfunction

    assign req_ready   = !core_down && req_gate;
    assign resp_valid  = !core_down && head_valid;
    assign resp_status = head_status;
    assign resp_rdata  = head_data;

    always @(posedge clk) begin
        if (core_down) begin
            status_queue.delete();
            data_queue.delete();
            latency.delete();
        end else begin
            if (resp_valid && resp_ready) begin
                if (head_status == 2'd0)
                    delivered_ok++;
                void'(status_queue.pop_front());
                void'(data_queue.pop_front());
                void'(latency.pop_front());
            end
            foreach (latency[i])
                if (latency[i] > 0)
                    latency[i]--;
            if (req_valid && req_ready) begin
                logic [1:0]  status;
                logic [31:0] data;
                status = model_status(req_addr);
                data   = '0;
                if (status == 2'd0) begin
                    if (req_write)
                        registers[req_addr[7:0]] = req_wdata;
                    else
                        data = registers[req_addr[7:0]];
                end
                status_queue.push_back(status);
                data_queue.push_back(data);
                latency.push_back(int'(random_next() % 6));
            end
        end
        if (status_queue.size() != 0 && latency[0] == 0 && !responder_stall && !core_down) begin
            head_valid  <= 1'b1;
            head_status <= status_queue[0];
            head_data   <= data_queue[0];
        end else begin
            head_valid <= 1'b0;
        end
        req_gate  <= int'(random_next() % 100) < 70;
        out_ready <= int'(random_next() % 100) < 75;
    end

    // ========================================================================
    // Host words in and packets out
    // ========================================================================

    logic [31:0] host_words [$];
    logic        host_flags [$];
    logic [31:0] expected   [$];
    logic [31:0] received   [$];

    always @(posedge clk) begin
        if (rx_valid && rx_ready) begin
            void'(host_words.pop_front());
            void'(host_flags.pop_front());
        end
        if (!rx_valid || rx_ready) begin
            if (host_words.size() != 0 && int'(random_next() % 100) < 80) begin
                rx_valid     <= 1'b1;
                rx_malformed <= host_flags[0];
                rx_data      <= host_words[0];
            end else begin
                rx_valid <= 1'b0;
            end
        end
        if (out_valid && out_ready)
            received.push_back(out_data);
    end

    task automatic send(input logic [31:0] word);
        host_words.push_back(word);
        host_flags.push_back(1'b0);
    endtask

    task automatic send_malformed(input logic [31:0] word);
        host_words.push_back(word);
        host_flags.push_back(1'b1);
    endtask

    task automatic expect_word(input logic [31:0] word);
        expected.push_back(word);
    endtask

    function automatic logic [31:0] status_word(input logic [1:0] status, input int accepted,
                                                input bit unsupported);
        return {16'b0, 8'(accepted), 5'b0, unsupported, status};
    endfunction

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            if (host_words.size() == 0 && !rx_valid && !out_valid && status_queue.size() == 0)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    task automatic compare(input string name);
        wait_idle();
        if (received.size() != expected.size()) begin
            errors++;
            $display("parser: ERROR %s: %0d words received, %0d expected", name,
                     received.size(), expected.size());
        end
        for (int i = 0; i < received.size() && i < expected.size(); i++) begin
            if (received[i] !== expected[i]) begin
                errors++;
                $display("parser: ERROR %s: word %0d is %08h, expected %08h", name, i,
                         received[i], expected[i]);
            end
        end
        received.delete();
        expected.delete();
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    initial begin
        logic [31:0] values [8];
        int lost_ok;

        void'($value$plusargs("plant=%d", plant));
        for (int i = 0; i < 256; i++)
            registers[i] = 32'hDEAD_0000 | i;
        #20_000;
        rst_n = 1'b1;

        // NOP
        send(32'h0501_0000);
        expect_word(32'h8101_0001);
        expect_word(status_word(2'd0, 0, 1'b0));
        compare("nop");

        // Write then read back three registers
        for (int i = 0; i < 3; i++)
            values[i] = 32'h1234_5600 + 32'(i * 17);
        send(32'h0102_0003);
        send(32'h0000_0010);
        for (int i = 0; i < 3; i++)
            send(plant == 1 && i == 1 ? values[i] ^ 32'h0000_0100 : values[i]);
        expect_word(32'h8102_0001);
        expect_word(status_word(2'd0, 3, 1'b0));
        send(32'h0203_0003);
        send(32'h0000_0010);
        expect_word(32'h8203_0004);
        expect_word(status_word(2'd0, 3, 1'b0));
        for (int i = 0; i < 3; i++)
            expect_word(values[i]);
        compare("write and read");

        // A burst running into refused registers makes every access
        send(32'h0104_0004);
        send(32'h0000_00FE);
        for (int i = 0; i < 4; i++)
            send(32'hA000_0000 + 32'(i));
        expect_word(32'h8104_0001);
        expect_word(status_word(2'd2, 2, 1'b0));
        compare("refused burst");

        // Counts of 0 and 256 make no access
        send(32'h0205_0000);
        send(32'h0000_0000);
        expect_word(32'h8205_0001);
        expect_word(status_word(2'd2, 0, 1'b0));
        send(32'h0106_0100);
        send(32'h0000_0020);
        for (int i = 0; i < 256; i++)
            send(32'hBAD0_0000 + 32'(i));
        expect_word(32'h8106_0001);
        expect_word(status_word(2'd2, 0, 1'b0));
        send(32'h0507_0000);
        expect_word(32'h8107_0001);
        expect_word(status_word(2'd0, 0, 1'b0));
        compare("bad counts");
        if (registers[8'h20] !== 32'hDEAD_0020) begin
            errors++;
            $display("parser: ERROR a refused burst wrote a register");
        end

        // SDRAM commands are refused and their payload skipped
        send(32'h0308_0005);
        send(32'h0001_0000);
        for (int i = 0; i < 5; i++)
            send(32'h0102_0003);
        send(32'h0409_0040);
        send(32'h0000_0000);
        send(32'h050A_0000);
        expect_word(32'h8108_0001);
        expect_word(status_word(2'd2, 0, 1'b1));
        expect_word(32'h8109_0001);
        expect_word(status_word(2'd2, 0, 1'b1));
        expect_word(32'h810A_0001);
        expect_word(status_word(2'd0, 0, 1'b0));
        compare("sdram");

        // Unknown opcode, then resynchronization on the next word
        send(32'h770B_1234);
        send(32'h050C_0000);
        expect_word(32'h8F0B_0001);
        expect_word(32'h770B_1234);
        expect_word(32'h810C_0001);
        expect_word(status_word(2'd0, 0, 1'b0));
        compare("unknown opcode");

        // Malformed header, and a malformed word inside a write burst
        send_malformed(32'h050D_0000);
        send(32'h0110_0004);
        send(32'h0000_0030);
        send(32'h5555_0000);
        send(32'h5555_0001);
        send_malformed(32'h0111_0002);
        send(32'h0512_0000);
        expect_word(32'h8F0D_0001);
        expect_word(32'h050D_0000);
        expect_word(32'h8F11_0001);
        expect_word(32'h0111_0002);
        expect_word(32'h8112_0001);
        expect_word(status_word(2'd0, 0, 1'b0));
        compare("malformed");
        if (registers[8'h30] !== 32'h5555_0000 || registers[8'h31] !== 32'h5555_0001) begin
            errors++;
            $display("parser: ERROR writes before a malformed word did not stand");
        end

        // Address above 16 bits, and the longest read
        send(32'h0213_0002);
        send(32'h0000_FFFF);
        expect_word(32'h8213_0003);
        expect_word(status_word(2'd1, 0, 1'b0));
        expect_word(32'h0);
        expect_word(32'h0);
        send(32'h0214_00FF);
        send(32'h0000_0000);
        expect_word(32'h8214_0100);
        expect_word(status_word(2'd0, 255, 1'b0));
        for (int i = 0; i < 255; i++)
            expect_word(registers[i]);
        compare("addresses");

        // Core reset in mid-burst: accesses still in flight answer BUSY
        responder_stall = 1'b1;
        delivered_ok    = 0;
        send(32'h0115_0014);
        send(32'h0000_0040);
        for (int i = 0; i < 20; i++)
            send(32'hC000_0000 + 32'(i));
        repeat (30) @(posedge clk);
        responder_stall = 1'b0;
        repeat (3) @(posedge clk);
        core_down = 1'b1;
        lost_ok   = delivered_ok;
        repeat (8) @(posedge clk);
        core_down = 1'b0;
        wait_idle();
        expect_word(32'h8115_0001);
        expect_word(status_word(2'd3, delivered_ok, 1'b0));
        $display("parser: core reset after %0d of 20 accesses answered", delivered_ok);
        compare("core reset");
        if (lost_ok == 20) begin
            errors++;
            $display("parser: ERROR core reset came after the burst");
        end

        // First command after the core returns
        send(32'h0216_0001);
        send(32'h0000_0030);
        expect_word(32'h8216_0002);
        expect_word(status_word(2'd0, 1, 1'b0));
        expect_word(32'h5555_0000);
        compare("after core reset");

        if (errors == 0)
            $display("tb_packet_parser: PASS");
        else
            $display("tb_packet_parser: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
