// ============================================================================
// case_checks.svh
// Host reset in the middle of an SDRAM_WRITE
// ============================================================================

// ----------------------------------------------------------------------------
// Host reset in mid-SDRAM_WRITE
// ----------------------------------------------------------------------------
localparam int CUT_WRITE_ADDRESS = FIRING_WORDS + 4096;
localparam int CUT_WRITE_COUNT   = 255;

function automatic logic [31:0] cut_old_word(input int index);
    return 32'h5A5A_0000 + 32'(index);
endfunction

function automatic logic [31:0] cut_new_word(input int index);
    return 32'hC0DE_0000 + 32'(index);
endfunction

task automatic cut_write_pattern();
    usb.sdram_data.delete();
    for (int i = 0; i < CUT_WRITE_COUNT; i++)
        usb.sdram_data.push_back(cut_old_word(i));
    sdram_write_words(CUT_WRITE_ADDRESS, CUT_WRITE_COUNT, RESP_OK, "pattern before the cut");
endtask

// Sends the header, the address and the first words of a write of
// CUT_WRITE_COUNT words
task automatic cut_write_start(input int words, output logic [7:0] tag);
    tag = usb.new_tag();
    usb.push_header({8'h03, tag, 16'(CUT_WRITE_COUNT)});
    usb.push_word(CUT_WRITE_ADDRESS);
    for (int i = 0; i < words; i++)
        usb.push_word(cut_new_word(i));
endtask

// The host forgets the cut command, as after any host reset
task automatic pulse_reset_and_flush(input real us);
    bit supported;
    drive_reset_request("host", 1'b1, supported);
    if (!supported) begin
        fail("no reset request for the host domain");
        return;
    end
    usb.flush_link();
    wait_us(us);
    drive_reset_request("host", 1'b0, supported);
endtask

task automatic cut_host_reset(input string what);
    note($sformatf("%s: host reset with %0d command words still queued", what, usb.down_queue.size()));
    pulse_reset_and_flush(2.0);
    wait_us(5.0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D56_4246, {what, ": ID after the host reset"});
endtask

// Reads the words back. The first written words must be new, every word
// after them old, and no more than limit of them new.
task automatic cut_write_read_back(input int exact, input int limit, input string what);
    int written;
    int bad;

    sdram_read_words(CUT_WRITE_ADDRESS, CUT_WRITE_COUNT, RESP_OK, {what, ": read back"});
    if (usb.sdram_data.size() != CUT_WRITE_COUNT) begin
        fail($sformatf("%s: %0d of %0d words read back", what, usb.sdram_data.size(), CUT_WRITE_COUNT));
        return;
    end

    written = 0;
    while (written < CUT_WRITE_COUNT && usb.sdram_data[written] == cut_new_word(written))
        written++;
    bad = 0;
    for (int i = written; i < CUT_WRITE_COUNT; i++)
        if (usb.sdram_data[i] != cut_old_word(i)) begin
            if (bad < 4)
                fail($sformatf("%s: word %0d reads %08h after the cut, not received so %08h expected", what, i,
                               usb.sdram_data[i], cut_old_word(i)));
            bad++;
        end
    if (bad > 4)
        fail($sformatf("%s: %0d words after the last received one were changed", what, bad));
    note($sformatf("%s: %0d words written, %0d kept", what, written, CUT_WRITE_COUNT - written));

    if (exact >= 0 && written != exact)
        fail($sformatf("%s: %0d words written, every one of the %0d received expected", what, written, exact));
    if (written > limit)
        fail($sformatf("%s: %0d words written, only %0d were read from the bridge", what, written, limit));
endtask

task automatic case_host_reset_sdram_write();
    bit ok;
    logic [7:0] tag;
    longint taken_before;
    longint taken;
    longint deadline;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    // Every word received before the reset is written and no other
    cut_write_pattern();
    cut_write_start(100, tag);
    deadline = $time + 64'd200_000_000;
    while (usb.down_queue.size() != 0 && $time < deadline)
        wait_us(1.0);
    if (usb.down_queue.size() != 0)
        fail("cut write: the payload words were not read");
    wait_us(20.0);
    cut_host_reset("payload received");
    cut_write_read_back(100, 100, "payload received");

    // Reset while the payload streams in, the written words form a prefix of
    // those that left the bridge
    cut_write_pattern();
    taken_before = usb.words_down;
    usb.rx_stall_percent = 30;
    cut_write_start(CUT_WRITE_COUNT, tag);
    deadline = $time + 64'd200_000_000;
    while (usb.words_down < taken_before + 2 + 120 && $time < deadline)
        #(1000);
    taken = usb.words_down - taken_before - 2;
    usb.rx_stall_percent = 0;
    cut_host_reset("payload streaming");
    cut_write_read_back(-1, int'(taken), "payload streaming");

    // The port takes a whole write after the cuts
    usb.sdram_data.delete();
    for (int i = 0; i < CUT_WRITE_COUNT; i++)
        usb.sdram_data.push_back(cut_new_word(i));
    sdram_write_words(CUT_WRITE_ADDRESS, CUT_WRITE_COUNT, RESP_OK, "whole write after the cuts");
    cut_write_read_back(CUT_WRITE_COUNT, CUT_WRITE_COUNT, "whole write after the cuts");
    expect_line_errors_clear("after the case");
endtask

// ----------------------------------------------------------------------------
// Host reset on each clk_sdram phase
// ----------------------------------------------------------------------------
localparam int RESET_PHASES      = 8;
localparam int RESET_SDRAM_CLOCK = 7500;

// The reset request is asserted a set fraction of a clk_sdram period after
// one of its edges, with the payload streaming, and later on each pass, so
// the cut meets the host port at another word and another phase every time
task automatic case_host_reset_sdram_phases();
    bit ok;
    bit supported;
    logic [7:0] tag;
    longint taken_before;
    longint deadline;
    int taken;
    string what;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    for (int phase = 0; phase < RESET_PHASES; phase++) begin
        what = $sformatf("phase %0d/%0d", phase, RESET_PHASES);
        cut_write_pattern();
        taken_before = usb.words_down;
        cut_write_start(CUT_WRITE_COUNT, tag);
        deadline = $time + 64'd200_000_000;
        while (usb.words_down < taken_before + 2 + 40 + 24 * phase && $time < deadline)
            #(1000);
        if ($time >= deadline) begin
            fail({what, ": the payload did not stream"});
            return;
        end

        @(posedge dut.clk_sdram);
        if (phase != 0)
            #(phase * RESET_SDRAM_CLOCK / RESET_PHASES);
        taken = int'(usb.words_down - taken_before - 2);
        drive_reset_request("host", 1'b1, supported);
        if (!supported) begin
            fail("no reset request for the host domain");
            return;
        end
        note($sformatf("%s: host reset %0d ps after a clk_sdram edge, %0d payload words sent", what,
                       phase * RESET_SDRAM_CLOCK / RESET_PHASES, taken));
        usb.flush_link();
        wait_us(2.0);
        drive_reset_request("host", 1'b0, supported);
        wait_us(5.0);
        expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D56_4246, {what, ": ID after the host reset"});

        // Word by word: a prefix of the sent words, then the old pattern
        cut_write_read_back(-1, taken, what);
    end

    usb.sdram_data.delete();
    for (int i = 0; i < CUT_WRITE_COUNT; i++)
        usb.sdram_data.push_back(cut_new_word(i));
    sdram_write_words(CUT_WRITE_ADDRESS, CUT_WRITE_COUNT, RESP_OK, "whole write after the cuts");
    cut_write_read_back(CUT_WRITE_COUNT, CUT_WRITE_COUNT, "whole write after the cuts");
    expect_line_errors_clear("after the case");
endtask
