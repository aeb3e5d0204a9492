// ============================================================================
// tb_host_link.sv
// Host shell, register file and SDRAM side behind the USB host model
// ============================================================================

`timescale 1ps / 1ps

module tb_host_link;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk_core    = 1'b0;
    logic clk_sdram   = 1'b0;
    logic rst_host_n  = 1'b0;
    logic rst_core_n  = 1'b0;
    logic rst_ctrl_n  = 1'b0;
    logic rst_sdram_n = 1'b0;

    always #10000 clk_core = !clk_core;
    always #3750  clk_sdram = !clk_sdram;

    // ========================================================================
    // USB host model
    // ========================================================================

    wire  [31:0] usb_data;
    wire  [3:0]  usb_be;
    logic        usb_clk;
    logic        usb_rxf_n;
    logic        usb_txe_n;
    logic        usb_rd_n;
    logic        usb_wr_n;
    logic        usb_oe_n;

    initial usb_clk = 1'b0;
    always #5000 usb_clk = !usb_clk;

    usb_bridge_model bridge (
        .usb_clk   (usb_clk),
        .usb_data  (usb_data),
        .usb_be    (usb_be),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n)
    );

    // ========================================================================
    // Host shell and register file
    // ========================================================================

    logic [31:0] usb_data_in;
    logic [3:0]  usb_be_in;
    logic [31:0] usb_data_out;
    logic [3:0]  usb_be_out;
    logic [2:0]  usb_drive;
    logic        bridge_rxf_n;
    logic        bridge_txe_n;
    logic        bridge_rd_n;
    logic        bridge_wr_n;
    logic        bridge_oe_n;
    logic        reg_clk;
    logic        reg_clk_enable;
    logic        reg_valid;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ready;
    logic        reg_resp_valid;
    logic [1:0]  reg_resp_status;
    logic [31:0] reg_resp_rdata;
    logic        pix_valid = 1'b0;
    logic        pix_ready;
    logic [31:0] pix_data  = '0;
    logic        pix_first = 1'b0;
    logic        pix_last  = 1'b0;
    logic [6:0]  pix_line  = '0;
    logic [9:0]  npix;

    logic        trace_valid = 1'b0;
    logic [31:0] trace_data  = '0;
    logic        trace_full;
    logic        replay_valid;
    logic        replay_ready = 1'b0;
    logic [31:0] replay_data;
    logic        raw_valid = 1'b0;
    logic        raw_ready;
    logic [32:0] raw_data  = '0;
    logic [6:0]  replay_firings = 7'd18;
    logic        core_sdram_down;

    logic [6:0]  sdram_replay_firings;
    logic        sdram_trace_valid;
    logic        sdram_trace_ready = 1'b0;
    logic [31:0] sdram_trace_data;
    logic        sdram_replay_valid = 1'b0;
    logic        sdram_replay_ready;
    logic [31:0] sdram_replay_data  = '0;
    logic [10:0] sdram_replay_space;
    logic        sdram_up_valid = 1'b0;
    logic        sdram_up_ready;
    logic [32:0] sdram_up_data  = '0;
    logic        hcmd_valid;
    logic        hcmd_ready;
    logic        hcmd_write;
    logic [22:0] hcmd_addr;
    logic [7:0]  hcmd_count;
    logic        hst_valid = 1'b0;
    logic        hst_ready;
    logic [2:0]  hst_status = '0;
    logic        hwr_valid;
    logic        hwr_ready;
    logic [31:0] hwr_data;
    logic        hrd_valid = 1'b0;
    logic        hrd_ready;
    logic [31:0] hrd_data  = '0;

    usb_pins pins (
        .clk       (usb_clk),
        .rst_n     (rst_host_n),
        .usb_data  (usb_data),
        .usb_be    (usb_be),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n),
        .data_in   (usb_data_in),
        .be_in     (usb_be_in),
        .data_out  (usb_data_out),
        .be_out    (usb_be_out),
        .drive     (usb_drive),
        .rxf_n     (bridge_rxf_n),
        .txe_n     (bridge_txe_n),
        .rd_n      (bridge_rd_n),
        .wr_n      (bridge_wr_n),
        .oe_n      (bridge_oe_n)
    );

    host_shell dut (
        .clk_host             (usb_clk),
        .rst_host_n           (rst_host_n),
        .usb_data_in          (usb_data_in),
        .usb_be_in            (usb_be_in),
        .usb_data_out         (usb_data_out),
        .usb_be_out           (usb_be_out),
        .usb_drive            (usb_drive),
        .usb_rxf_n            (bridge_rxf_n),
        .usb_txe_n            (bridge_txe_n),
        .usb_rd_n             (bridge_rd_n),
        .usb_wr_n             (bridge_wr_n),
        .usb_oe_n             (bridge_oe_n),
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .rst_core_level_n     (rst_core_n),
        .rst_ctrl_n           (rst_ctrl_n),
        .reg_clk              (reg_clk),
        .reg_clk_enable       (reg_clk_enable),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ready            (reg_ready),
        .reg_resp_valid       (reg_resp_valid),
        .reg_resp_status      (reg_resp_status),
        .reg_resp_rdata       (reg_resp_rdata),
        .pix_valid            (pix_valid),
        .pix_ready            (pix_ready),
        .pix_data             (pix_data),
        .pix_first            (pix_first),
        .pix_last             (pix_last),
        .pix_line             (pix_line),
        .pix_npix             (npix),
        .pix_frame            (16'd5),
        .trace_valid          (trace_valid),
        .trace_data           (trace_data),
        .trace_full           (trace_full),
        .replay_valid         (replay_valid),
        .replay_ready         (replay_ready),
        .replay_data          (replay_data),
        .raw_valid            (raw_valid),
        .raw_ready            (raw_ready),
        .raw_data             (raw_data),
        .replay_firings       (replay_firings),
        .core_sdram_down      (core_sdram_down),
        .clk_sdram            (clk_sdram),
        .rst_sdram_n          (rst_sdram_n),
        .sdram_replay_firings (sdram_replay_firings),
        .sdram_trace_valid    (sdram_trace_valid),
        .sdram_trace_ready    (sdram_trace_ready),
        .sdram_trace_data     (sdram_trace_data),
        .sdram_replay_valid   (sdram_replay_valid),
        .sdram_replay_ready   (sdram_replay_ready),
        .sdram_replay_data    (sdram_replay_data),
        .sdram_replay_space   (sdram_replay_space),
        .sdram_up_valid       (sdram_up_valid),
        .sdram_up_ready       (sdram_up_ready),
        .sdram_up_data        (sdram_up_data),
        .hcmd_valid           (hcmd_valid),
        .hcmd_ready           (hcmd_ready),
        .hcmd_write           (hcmd_write),
        .hcmd_addr            (hcmd_addr),
        .hcmd_count           (hcmd_count),
        .hst_valid            (hst_valid),
        .hst_ready            (hst_ready),
        .hst_status           (hst_status),
        .hwr_valid            (hwr_valid),
        .hwr_ready            (hwr_ready),
        .hwr_data             (hwr_data),
        .hrd_valid            (hrd_valid),
        .hrd_ready            (hrd_ready),
        .hrd_data             (hrd_data)
    );

    clock_divider #(
        .RATIO (2)
    ) ctrl_divider (
        .clk        (clk_core),
        .rst_n      (rst_ctrl_n),
        .div_clk    (reg_clk),
        .div_enable (reg_clk_enable)
    );

    ctrl_regs registers (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .ctrl_clk         (reg_clk),
        .ctrl_enable      (reg_clk_enable),
        .rst_ctrl_n       (rst_ctrl_n),
        .rst_sample_n     (rst_core_n),
        .rst_lane_l_n     (rst_core_n),
        .rst_lane_r_n     (rst_core_n),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ready        (reg_ready),
        .reg_resp_valid   (reg_resp_valid),
        .reg_resp_status  (reg_resp_status),
        .reg_resp_rdata   (reg_resp_rdata),
        .tbl_we           (),
        .tbl_addr         (),
        .tbl_wdata        (),
        .npix             (npix),
        .nline            (),
        .line_select      (),
        .dload            (),
        .axial            (),
        .capture_delay    (),
        .window_start     (),
        .window_width     (),
        .window_guard     (),
        .fire_line        (),
        .run_frame        (),
        .stop             (),
        .ctrl_down        (),
        .busy             (1'b0),
        .frame_active     (1'b0),
        .sram_owned       (1'b0),
        .current_line     (7'd0),
        .drop_count       (16'd0),
        .line_count       (32'd0),
        .cycles_per_pixel (32'd0),
        .line_cycles      (32'd0),
        .aligned_l        (1'b0),
        .aligned_r        (1'b0),
        .failed_l         (1'b0),
        .failed_r         (1'b0),
        .arrival_l        (32'd0),
        .arrival_r        (32'd0),
        .raw_enable       (),
        .replay_line      (),
        .replay_frame     (),
        .sdram_ready      (1'b0),
        .sdram_down       (1'b1),
        .replay_active    (1'b0),
        .replay_firings   (),
        .sdram_phase      (),
        .sdram_phase_applied (8'd0),
        .trace_group      (),
        .trace_on_transmit(),
        .trace_on_fault   (),
        .trace_on_compare (),
        .trace_mask       (),
        .trace_value      (),
        .trace_pre        (),
        .trace_post       (),
        .ring_words       (),
        .trace_arm_cmd    (),
        .trace_stop_cmd   (),
        .trace_upload_cmd (),
        .trace_arm_taken  (1'b0),
        .trace_arm_failed (1'b0),
        .trace_armed      (1'b0),
        .trace_triggered  (1'b0),
        .trace_done       (1'b0),
        .trace_uploading  (1'b0),
        .trace_overflow   (1'b0),
        .trace_length     (24'd0),
        .trace_trigger    (23'd0),
        .ready_timeout    (1'b0),
        .line_dropped     (1'b0),
        .replay_abort     (1'b0),
        .solve_zero_pivot (1'b0),
        .fe_l_spi_sclk    (),
        .fe_l_spi_mosi    (),
        .fe_l_spi_cs_n    (),
        .fe_l_spi_miso    (1'b0),
        .fe_r_spi_sclk    (),
        .fe_r_spi_mosi    (),
        .fe_r_spi_cs_n    (),
        .fe_r_spi_miso    (1'b0),
        .fe_l_reset_n     (),
        .fe_r_reset_n     ()
    );

    // ========================================================================
    // Pixel source
    // ========================================================================

    int plant = 0;

    function automatic logic [31:0] pixel_value(input int line, input int pixel);
        return {8'(line), 8'hC5, 16'(pixel * 3 + 1)};
    endfunction

    // Pixels wait here and leave one per handshake
    logic [31:0] pixel_queue [$];
    logic [8:0]  pixel_tags  [$];
    int          pixel_gap = 0;

    always @(posedge clk_core) begin
        if (pix_valid && pix_ready) begin
            void'(pixel_queue.pop_front());
            void'(pixel_tags.pop_front());
        end
        if (!pix_valid || pix_ready) begin
            pixel_gap = (pixel_gap + 1) % 3;
            if (pixel_queue.size() != 0 && pixel_gap != 0) begin
                pix_valid <= 1'b1;
                {pix_first, pix_last, pix_line} <= pixel_tags[0];
                pix_data <= pixel_queue[0];
            end else begin
                pix_valid <= 1'b0;
            end
        end
    end

    task automatic queue_line(input int line, input int count, input int stop_after);
        for (int pixel = 0; pixel < count && pixel < stop_after; pixel++) begin
            pixel_tags.push_back({pixel == 0, pixel == count - 1, 7'(line)});
            pixel_queue.push_back(pixel_value(line, pixel)
                                  ^ ((plant == 1 && line == 2 && pixel == 3) ? 32'h1 : 32'h0));
        end
    endtask

    // ========================================================================
    // SDRAM host port
    // ========================================================================

    // Start status, words, final status, as the SDRAM domain answers. A host
    // reset drops the command, as it does in sdram_system, from its assertion
    // until two clk_sdram edges after its release.
    typedef enum int {
        PORT_IDLE,
        PORT_START,
        PORT_WRITE,
        PORT_READ,
        PORT_FINAL
    } port_state_t;

    logic [31:0] sdram_memory [4096];
    port_state_t port_state = PORT_IDLE;
    bit          port_busy  = 1'b0;
    int          port_limit = 1 << 30;
    bit          port_write;
    int          port_address;
    int          port_count;
    int          port_done;

    logic [1:0] host_release = '0;
    logic       host_held;

    always @(posedge clk_sdram or negedge rst_host_n)
        host_release <= rst_host_n ? {host_release[0], 1'b1} : 2'b00;

    assign host_held  = !host_release[1];
    assign hcmd_ready = rst_sdram_n && !host_held && port_state == PORT_IDLE;
    assign hwr_ready  = rst_sdram_n && !host_held && port_state == PORT_WRITE;

    initial
        for (int i = 0; i < 4096; i++)
            sdram_memory[i] = 32'h5000_0000 | i;

    always @(posedge clk_sdram or negedge rst_sdram_n) begin
        if (!rst_sdram_n || host_held) begin
            port_state = PORT_IDLE;
            hst_valid <= 1'b0;
            hrd_valid <= 1'b0;
        end else begin
            if (hst_valid && hst_ready)
                hst_valid <= 1'b0;
            if (hrd_valid && hrd_ready)
                hrd_valid <= 1'b0;
            case (port_state)
                PORT_IDLE: begin
                    if (hcmd_valid && hcmd_ready) begin
                        port_write   = hcmd_write;
                        port_address = int'(hcmd_addr);
                        port_count   = int'(hcmd_count);
                        port_done    = 0;
                        port_state   = PORT_START;
                    end
                end
                PORT_START: begin
                    if (!hst_valid || hst_ready) begin
                        hst_valid <= 1'b1;
                        hst_status <= port_busy ? 3'b111 : 3'b000;
                        if (port_busy)
                            port_state = PORT_IDLE;
                        else
                            port_state = port_write ? PORT_WRITE : PORT_READ;
                    end
                end
                PORT_WRITE: begin
                    if (hwr_valid) begin
                        sdram_memory[(port_address + port_done) % 4096] = hwr_data;
                        port_done++;
                        if (port_done == port_count)
                            port_state = PORT_FINAL;
                    end
                end
                PORT_READ: begin
                    if (port_done < port_limit && (!hrd_valid || hrd_ready)) begin
                        hrd_valid <= 1'b1;
                        hrd_data  <= sdram_memory[(port_address + port_done) % 4096];
                        port_done++;
                        if (port_done == port_count)
                            port_state = PORT_FINAL;
                    end
                end
                PORT_FINAL: begin
                    if (!hst_valid || hst_ready) begin
                        hst_valid <= 1'b1;
                        hst_status <= 3'b100;
                        port_state = PORT_IDLE;
                    end
                end
                default: port_state = PORT_IDLE;
            endcase
        end
    end

    // ========================================================================
    // Trace and replay streams
    // ========================================================================

    int unsigned stream_seed = 32'h1357_9BDF;

    function automatic int unsigned stream_random();
        stream_seed = stream_seed ^ (stream_seed << 13);
        stream_seed = stream_seed ^ (stream_seed >> 17);
        stream_seed = stream_seed ^ (stream_seed << 5);
        return stream_seed;
    endfunction

    int stream_errors = 0;

    // Trace words count up from 0. A word offered while full is not taken,
    // so the next word repeats it.
    bit          trace_run     = 1'b0;
    int unsigned trace_pushed  = 0;
    int unsigned trace_written = 0;

    always @(posedge clk_core) begin
        if (trace_valid && !trace_full)
            trace_pushed++;
        trace_valid <= trace_run && int'(stream_random() % 100) < 90;
        trace_data  <= trace_pushed;
    end

    always @(posedge clk_sdram) begin
        if (sdram_trace_valid && sdram_trace_ready) begin
            if (sdram_trace_data !== trace_written) begin
                stream_errors++;
                $display("link: ERROR trace word %0d reads %0d", trace_written, sdram_trace_data);
            end
            trace_written++;
        end
        sdram_trace_ready <= int'(stream_random() % 100) < 60;
    end

    // Replay words count up from 0. The free count seen at an edge does not
    // yet hold the word offered at that edge, so the writer asks for one
    // more word of room while it offers one, and must then never be refused.
    bit          replay_run      = 1'b0;
    bit          replay_drain    = 1'b0;
    int unsigned replay_offered  = 0;
    int unsigned replay_taken    = 0;

    always @(posedge clk_sdram) begin
        if (sdram_replay_valid) begin
            if (!sdram_replay_ready) begin
                stream_errors++;
                $display("link: ERROR replay word %0d refused with %0d words free", replay_offered,
                         sdram_replay_space);
            end else begin
                replay_offered++;
            end
        end
        sdram_replay_valid <= replay_run && sdram_replay_space >= (sdram_replay_valid ? 11'd2 : 11'd1);
        sdram_replay_data  <= replay_offered;
    end

    always @(posedge clk_core) begin
        if (replay_valid && replay_ready) begin
            if (replay_data !== replay_taken) begin
                stream_errors++;
                $display("link: ERROR replay word %0d reads %0d", replay_taken, replay_data);
            end
            replay_taken++;
        end
        replay_ready <= replay_drain && int'(stream_random() % 100) < 70;
    end

    // ========================================================================
    // RAW and TRACE packet sources
    // ========================================================================

    logic [32:0] raw_queue    [$];
    logic [32:0] upload_queue [$];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            raw_valid <= 1'b0;
        end else begin
            if (raw_valid && raw_ready)
                void'(raw_queue.pop_front());
            if (!raw_valid || raw_ready) begin
                if (raw_queue.size() != 0) begin
                    raw_valid <= 1'b1;
                    raw_data  <= raw_queue[0];
                end else begin
                    raw_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk_sdram or negedge rst_sdram_n) begin
        if (!rst_sdram_n) begin
            sdram_up_valid <= 1'b0;
        end else begin
            if (sdram_up_valid && sdram_up_ready)
                void'(upload_queue.pop_front());
            if (!sdram_up_valid || sdram_up_ready) begin
                if (upload_queue.size() != 0) begin
                    sdram_up_valid <= 1'b1;
                    sdram_up_data  <= upload_queue[0];
                end else begin
                    sdram_up_valid <= 1'b0;
                end
            end
        end
    end

    function automatic logic [31:0] raw_word(input int line, input int index);
        return {8'(line), 8'hA5, 16'(index)};
    endfunction

    function automatic logic [31:0] trace_word(input int packet_seq, input int index);
        return {8'h7C, 8'(packet_seq), 16'(index * 5)};
    endfunction

    // queue_raw and queue_trace put the first `words` words of a packet with
    // `count` payload words into the source queue.
    task automatic queue_raw(input int line, input int count, input int words);
        raw_queue.push_back({1'b1, 8'h91, 1'b0, 7'(line), 16'(count)});
        for (int index = 0; index < words; index++)
            raw_queue.push_back({1'b0, index == 0 ? {16'd5, 9'b0, 7'(line)} : raw_word(line, index)});
    endtask

    task automatic queue_trace(input int packet_seq, input int count, input int words);
        upload_queue.push_back({1'b1, 8'h92, 8'(packet_seq), 16'(count)});
        for (int index = 0; index < words; index++)
            upload_queue.push_back({1'b0, index == 0 ? 32'(packet_seq * 1024) : trace_word(packet_seq, index)});
    endtask

    task automatic raw_words(input int line, input int count, input int words, output logic [31:0] want [$]);
        want.delete();
        want.push_back({8'h91, 1'b0, 7'(line), 16'(count)});
        for (int index = 0; index < count; index++)
            want.push_back(index >= words ? 32'h0 : index == 0 ? {16'd5, 9'b0, 7'(line)} : raw_word(line, index));
    endtask

    task automatic trace_words(input int packet_seq, input int count, input int words, output logic [31:0] want [$]);
        want.delete();
        want.push_back({8'h92, 8'(packet_seq), 16'(count)});
        for (int index = 0; index < count; index++)
            want.push_back(index >= words ? 32'h0 : index == 0 ? 32'(packet_seq * 1024) : trace_word(packet_seq, index));
    endtask

    // ========================================================================
    // Checks
    // ========================================================================

    int          errors = 0;
    logic [31:0] packet [$];

    task automatic compare_words(input string name, input logic [31:0] got [$], input logic [31:0] want [$]);
        if (got.size() != want.size()) begin
            errors++;
            $display("link: ERROR %s: %0d words, expected %0d", name, got.size(), want.size());
        end
        for (int i = 0; i < got.size() && i < want.size(); i++) begin
            if (got[i] !== want[i]) begin
                errors++;
                $display("link: ERROR %s: word %0d is %08h, expected %08h", name, i, got[i], want[i]);
            end
        end
    endtask

    task automatic receive();
        bridge.receive_packet(20000);
        packet.delete();
        for (int i = 0; i < bridge.packet.size(); i++)
            packet.push_back(bridge.packet[i]);
    endtask

    task automatic expect_packet(input string name, input logic [31:0] want [$]);
        receive();
        compare_words(name, packet, want);
    endtask

    task automatic line_words(input int line, input int count, output logic [31:0] want [$]);
        want.delete();
        want.push_back({8'h90, 8'(line), 16'(count + 1)});
        want.push_back({16'd5, 16'(line)});
        for (int pixel = 0; pixel < count; pixel++)
            want.push_back(pixel_value(line, pixel));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    // A hung handshake ends the run
    initial begin
        #10_000_000_000;
        $display("link: ERROR time-out");
        $display("tb_host_link: FAIL, time-out");
        $finish;
    end

    initial begin
        logic [31:0] want [$];

        void'($value$plusargs("plant=%d", plant));
        bridge.rx_stall_percent = 20;
        bridge.tx_stall_percent = 30;

        #100_000;
        bridge.checking = 1'b1;
        rst_core_n  = 1'b1;
        rst_ctrl_n  = 1'b1;
        rst_sdram_n = 1'b1;
        #50_000;
        rst_host_n = 1'b1;

        // Register traffic
        bridge.send(32'h0501_0000);
        expect_packet("NOP", '{32'h8101_0001, 32'h0});
        bridge.send(32'h0202_0001);
        bridge.send(32'h0000_0000);
        expect_packet("ID", '{32'h8202_0002, 32'h0000_0100, 32'h4D56_4246});
        bridge.send(32'h0103_0001);
        bridge.send(32'h0000_0005);
        bridge.send(32'd8);
        expect_packet("NPIX", '{32'h8103_0001, 32'h0000_0100});
        bridge.send(32'h0204_0006);
        bridge.send(32'h0000_0000);
        expect_packet("block", '{32'h8204_0007, 32'h0000_0502, 32'h4D56_4246, 32'h0002_0000,
                                 32'h0, 32'h0, 32'h0, 32'd8});

        // Back-to-back commands while lines flow
        for (int line = 0; line < 3; line++)
            queue_line(line, 8, 8);
        bridge.send(32'h0505_0000);
        bridge.send(32'h0506_0000);
        // Responses and lines may leave in either order, whole
        for (int i = 0; i < 5; i++) begin
            receive();
            if (packet.size() != 0 && packet[0][31:24] == 8'h90) begin
                line_words(int'(packet[0][23:16]), 8, want);
                compare_words($sformatf("line %0d", packet[0][23:16]), packet, want);
            end else if (packet.size() != 0) begin
                want = '{{8'h81, packet[0][23:16], 16'h0001}, 32'h0};
                compare_words("NOP", packet, want);
            end
        end

        // A long burst in both directions at once
        queue_line(5, 8, 8);
        queue_line(6, 8, 8);
        bridge.send(32'h010A_00FF);
        bridge.send(32'h0000_4000);
        for (int i = 0; i < 255; i++)
            bridge.send(32'd48 + 32'(i));
        for (int i = 0; i < 3; i++) begin
            receive();
            if (packet.size() != 0 && packet[0][31:24] == 8'h90) begin
                line_words(int'(packet[0][23:16]), 8, want);
                compare_words($sformatf("line %0d", packet[0][23:16]), packet, want);
            end else begin
                want = '{32'h810A_0001, 32'h0000_FF00};
                compare_words("profile burst", packet, want);
            end
        end

        // Core reset in mid-line: zero fill, then ERROR with header and fill index
        queue_line(3, 8, 3);
        repeat (60) @(posedge clk_core);
        rst_core_n = 1'b0;
        repeat (10) @(posedge clk_core);
        pixel_queue.delete();
        pixel_tags.delete();
        rst_core_n = 1'b1;
        want = '{32'h9003_0009, 32'h0005_0003, 32'h03C5_0001, 32'h03C5_0004, 32'h03C5_0007,
                 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
        expect_packet("cut line", want);
        expect_packet("cut error", '{32'h8F03_0002, 32'h9003_0009, 32'd4});

        // The next line, right after the core reset
        queue_line(4, 8, 8);
        line_words(4, 8, want);
        expect_packet("line 4", want);

        // Control domain in reset: BUSY without the bus
        rst_ctrl_n = 1'b0;
        bridge.send(32'h0207_0001);
        bridge.send(32'h0000_0000);
        expect_packet("ID in control reset", '{32'h8207_0002, 32'h0000_0003, 32'h0});
        rst_ctrl_n = 1'b1;
        bridge.send(32'h0208_0001);
        bridge.send(32'h0000_0005);
        expect_packet("NPIX after control reset", '{32'h8208_0002, 32'h0000_0100, 32'd1000});

        // Host domain reset: the parser restarts on a header
        rst_host_n = 1'b0;
        #100_000;
        rst_host_n = 1'b1;
        #100_000;
        bridge.send(32'h0509_0000);
        expect_packet("NOP after host reset", '{32'h8109_0001, 32'h0});

        // SDRAM write and read back through the command, status and data FIFOs
        bridge.send(32'h0340_0006);
        bridge.send(32'h0000_0120);
        for (int i = 0; i < 6; i++)
            bridge.send(32'h6600_0000 + 32'(i));
        expect_packet("SDRAM_WRITE", '{32'h8140_0001, 32'h0000_0600});
        bridge.send(32'h0441_0008);
        bridge.send(32'h0000_011F);
        expect_packet("SDRAM_READ", '{32'h8241_0009, 32'h0000_0800, 32'h5000_011F, 32'h6600_0000,
                                      32'h6600_0001, 32'h6600_0002, 32'h6600_0003, 32'h6600_0004,
                                      32'h6600_0005, 32'h5000_0126});
        port_busy = 1'b1;
        bridge.send(32'h0342_0002);
        bridge.send(32'h0000_0200);
        bridge.send(32'h0542_0000);
        bridge.send(32'h0542_0001);
        bridge.send(32'h0543_0000);
        expect_packet("SDRAM_WRITE busy", '{32'h8142_0001, 32'h0000_0003});
        expect_packet("NOP after busy", '{32'h8143_0001, 32'h0});
        port_busy = 1'b0;

        // SDRAM reset in mid-read: BUSY, ACCEPTED 0 and zero words
        port_limit = 5;
        bridge.send(32'h0444_0010);
        bridge.send(32'h0000_0300);
        wait (port_state == PORT_READ && port_done == 5);
        #200_000;
        rst_sdram_n = 1'b0;
        #100_000;
        if (!core_sdram_down) begin
            errors++;
            $display("link: ERROR core_sdram_down low during the SDRAM reset");
        end
        rst_sdram_n = 1'b1;
        port_limit  = 1 << 30;
        want = '{32'h8244_0011, 32'h0000_0003};
        for (int i = 0; i < 16; i++)
            want.push_back(32'h0);
        expect_packet("SDRAM_READ cut", want);
        #100_000;
        if (core_sdram_down) begin
            errors++;
            $display("link: ERROR core_sdram_down high after the SDRAM reset");
        end
        bridge.send(32'h0445_0001);
        bridge.send(32'h0000_0120);
        expect_packet("SDRAM_READ after reset", '{32'h8245_0002, 32'h0000_0100, 32'h6600_0000});
        if (sdram_replay_firings !== 7'd18) begin
            errors++;
            $display("link: ERROR the split reads %0d on the SDRAM side", sdram_replay_firings);
        end

        // Host reset in mid-SDRAM_WRITE: the words not received are not written
        bridge.send(32'h0348_0040);
        bridge.send(32'h0000_0400);
        for (int i = 0; i < 64; i++)
            bridge.send(32'h4800_0000 + 32'(i));
        wait (port_state == PORT_WRITE && port_done >= 20);
        rst_host_n = 1'b0;
        bridge.down_words.delete();
        bridge.down_be.delete();
        #100_000;
        rst_host_n = 1'b1;
        #300_000;
        bridge.up_words.delete();
        if (port_state != PORT_IDLE) begin
            errors++;
            $display("link: ERROR the SDRAM host port still waits after a host reset in mid-write");
        end
        begin
            int kept;
            kept = 0;
            while (kept < 64 && sdram_memory[12'h400 + kept] == 32'h4800_0000 + 32'(kept))
                kept++;
            for (int i = kept; i < 64; i++)
                if (sdram_memory[12'h400 + i] !== (32'h5000_0400 | 32'(i))) begin
                    errors++;
                    $display("link: ERROR word %0d of the cut write reads %08h", i, sdram_memory[12'h400 + i]);
                end
            $display("link: host reset after %0d of 64 SDRAM write words", kept);
            if (kept < 20) begin
                errors++;
                $display("link: ERROR %0d words kept, the port had written 20 before the reset", kept);
            end
        end

        // Host reset in mid-SDRAM_READ: the command, its words and its final status are dropped
        port_limit = 5;
        bridge.send(32'h0449_0020);
        bridge.send(32'h0000_0400);
        wait (port_state == PORT_READ && port_done == 5);
        #200_000;
        rst_host_n = 1'b0;
        #100_000;
        rst_host_n = 1'b1;
        port_limit = 1 << 30;
        #300_000;
        bridge.up_words.delete();
        if (port_state != PORT_IDLE) begin
            errors++;
            $display("link: ERROR the SDRAM host port still waits after a host reset in mid-read");
        end
        bridge.send(32'h044A_0002);
        bridge.send(32'h0000_0120);
        expect_packet("SDRAM_READ after host reset", '{32'h824A_0003, 32'h0000_0200, 32'h6600_0000,
                                                       32'h6600_0001});

        // RAW and TRACE packets, the longest RAW packet included
        queue_raw(9, 12, 12);
        raw_words(9, 12, 12, want);
        expect_packet("RAW 9", want);
        queue_trace(0, 1025, 1025);
        bridge.receive_packet(100000);
        packet = bridge.packet;
        trace_words(0, 1025, 1025, want);
        compare_words("TRACE 0", packet, want);
        queue_raw(10, 49153, 49153);
        bridge.receive_packet(1000000);
        packet = bridge.packet;
        raw_words(10, 49153, 49153, want);
        compare_words("RAW 10", packet, want);

        // Packet order behind a packet in progress: response, RAW, TRACE, LINE
        bridge.send(32'h0147_0001);
        bridge.send(32'h0000_0005);
        bridge.send(32'd8);
        expect_packet("NPIX for the order", '{32'h8147_0001, 32'h0000_0100});
        // The bridge takes no upstream word meanwhile, and keeps reading commands.
        bridge.tx_stall_percent = 100;
        queue_line(20, 8, 8);
        #400_000;
        queue_line(21, 8, 8);
        queue_trace(1, 6, 6);
        queue_raw(22, 5, 5);
        bridge.send(32'h0546_0000);
        #400_000;
        bridge.tx_stall_percent = 30;
        line_words(20, 8, want);
        expect_packet("order line 20", want);
        expect_packet("order response", '{32'h8146_0001, 32'h0});
        raw_words(22, 5, 5, want);
        expect_packet("order RAW", want);
        trace_words(1, 6, 6, want);
        expect_packet("order TRACE", want);
        line_words(21, 8, want);
        expect_packet("order line 21", want);

        // RAW cut by a core reset, TRACE cut by an SDRAM reset
        queue_raw(11, 9, 4);
        #300_000;
        rst_core_n = 1'b0;
        #100_000;
        rst_core_n = 1'b1;
        raw_words(11, 9, 4, want);
        expect_packet("cut RAW", want);
        expect_packet("cut RAW error", '{32'h8F0B_0002, 32'h910B_0009, 32'd4});
        queue_trace(2, 20, 6);
        #300_000;
        rst_sdram_n = 1'b0;
        upload_queue.delete();
        #100_000;
        rst_sdram_n = 1'b1;
        trace_words(2, 20, 6, want);
        expect_packet("cut TRACE", want);
        expect_packet("cut TRACE error", '{32'h8F02_0002, 32'h9202_0014, 32'd6});

        // Trace staging and replay streams, with the replay FIFO filled first
        trace_run  = 1'b1;
        replay_run = 1'b1;
        #20_000_000;
        $display("link: replay FIFO filled with %0d words", replay_offered);
        if (replay_offered < 1024) begin
            errors++;
            $display("link: ERROR the replay FIFO took only %0d words before its free count ran out",
                     replay_offered);
        end
        replay_drain = 1'b1;
        #50_000_000;
        trace_run  = 1'b0;
        replay_run = 1'b0;
        #40_000_000;
        $display("link: %0d trace and %0d replay words crossed", trace_written, replay_taken);
        if (trace_written != trace_pushed || replay_taken != replay_offered || replay_taken < 2000) begin
            errors++;
            $display("link: ERROR trace %0d of %0d, replay %0d of %0d words", trace_written, trace_pushed,
                     replay_taken, replay_offered);
        end
        errors += stream_errors;

        if (bridge.errors != 0) begin
            errors++;
            $display("link: ERROR the bridge model saw %0d protocol errors", bridge.errors);
        end
        if (errors == 0)
            $display("tb_host_link: PASS, %0d words down, %0d up", bridge.words_down, bridge.words_up);
        else
            $display("tb_host_link: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
