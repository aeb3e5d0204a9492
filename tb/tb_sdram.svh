// ============================================================================
// tb_sdram.svh
// SDRAM, trace, replay and raw-dump helpers for the cases
// ============================================================================

// ----------------------------------------------------------------------------
// Registers and fields
// ----------------------------------------------------------------------------
localparam logic [15:0] REG_TRACE_CONTROL = 16'h0030;
localparam logic [15:0] REG_TRACE_STATUS  = 16'h0031;
localparam logic [15:0] REG_TRACE_SELECT  = 16'h0032;
localparam logic [15:0] REG_TRACE_MASK    = 16'h0033;
localparam logic [15:0] REG_TRACE_VALUE   = 16'h0034;
localparam logic [15:0] REG_TRACE_PRE     = 16'h0035;
localparam logic [15:0] REG_TRACE_POST    = 16'h0036;
localparam logic [15:0] REG_TRACE_LENGTH  = 16'h0037;
localparam logic [15:0] REG_TRACE_TRIGGER = 16'h0038;
localparam logic [15:0] REG_SDRAM_SPLIT   = 16'h0039;
localparam logic [15:0] REG_RAW_CONTROL   = 16'h003A;
localparam logic [15:0] REG_SDRAM_STATUS  = 16'h003B;

localparam logic [31:0] CONTROL_REPLAY_FRAME = 32'h10;

localparam logic [31:0] TRACE_ARM    = 32'h1;
localparam logic [31:0] TRACE_STOP   = 32'h2;
localparam logic [31:0] TRACE_UPLOAD = 32'h4;

localparam int TRACE_ARMED      = 0;
localparam int TRACE_TRIGGERED  = 1;
localparam int TRACE_DONE       = 2;
localparam int TRACE_UPLOADING  = 3;
localparam int TRACE_OVERFLOW   = 4;

localparam logic [31:0] ON_TRANSMIT = 32'h100;
localparam logic [31:0] ON_FAULT    = 32'h200;
localparam logic [31:0] ON_COMPARE  = 32'h400;

localparam int ERROR_REPLAY_ABORT   = 8;
localparam int ERROR_TRACE_OVERFLOW = 9;

localparam int SDRAM_WORDS   = 8388608;
localparam int FIRING_WORDS  = 49152;
localparam int SPLIT_RESET   = 18;

// Group 1 bits of the pixel handshake
localparam logic [31:0] PROBE_PIX_FIRST = 32'h00E0_0000;

// Group 5 bit of the replay request
localparam logic [31:0] PROBE_REPLAY_REQ = 32'h4000_0000;

// ----------------------------------------------------------------------------
// Host SDRAM access
// ----------------------------------------------------------------------------
// The words go through usb.sdram_data, in order.
task automatic sdram_write_words(input int address, input int count, input int expected, input string what);
    logic [31:0] status;
    logic [31:0] result;
    access(ACCESS_SDRAM_WRITE, 16'h0, 32'(address), count, -1, status, result);
    check_sdram_status(status, count, expected, {what, ": SDRAM_WRITE"});
endtask

task automatic sdram_read_words(input int address, input int count, input int expected, input string what);
    logic [31:0] status;
    logic [31:0] result;
    access(ACCESS_SDRAM_READ, 16'h0, 32'(address), count, -1, status, result);
    check_sdram_status(status, count, expected, {what, ": SDRAM_READ"});
endtask

// An accepted command takes every word, any other takes none. The status
// is that of the last command of the transfer unless one failed.
task automatic check_sdram_status(input logic [31:0] status, input int count, input int expected, input string what);
    int accepted;
    accepted = (expected == RESP_OK) ? count - 255 * ((count - 1) / 255) : 0;
    if (status === 32'hFFFF_FFFF)
        fail($sformatf("%s of %0d words got no response", what, count));
    else if (int'(status[1:0]) != expected || int'(status[15:8]) != accepted)
        fail($sformatf("%s of %0d words returned status %08h, expected %s with %0d accepted", what, count, status,
                       status_name(expected), accepted));
endtask

task automatic wait_sdram_ready(input real timeout_us);
    logic [31:0] value;
    int code;
    longint deadline;
    deadline = $time + longint'(timeout_us * 1_000_000.0);
    do begin
        read_reg_code(REG_SDRAM_STATUS, value, code);
        if (code != RESP_OK || !value[0])
            wait_us(5.0);
    end while ((code != RESP_OK || !value[0]) && $time < deadline);
    if (code != RESP_OK || !value[0])
        fail($sformatf("SDRAM_STATUS.READY not set after %0.0f us, reads %08h (%s)", timeout_us, value,
                       status_name(code)));
endtask

// ----------------------------------------------------------------------------
// Firing images
// ----------------------------------------------------------------------------
// Word 16n + p holds channels 2p and 2p + 1 of sample n, as the ADC models
// send them for a firing of that case line.
function automatic logic [31:0] firing_word(input int line, input int index);
    logic [11:0] even;
    logic [11:0] odd;
    even = data.sample(line, 2 * (index % 16), index / 16);
    odd  = data.sample(line, 2 * (index % 16) + 1, index / 16);
    return {{4{odd[11]}}, odd, {4{even[11]}}, even};
endfunction

task automatic load_slot(input int slot, input int line);
    usb.sdram_data.delete();
    for (int i = 0; i < FIRING_WORDS; i++)
        usb.sdram_data.push_back(firing_word(line, i));
    sdram_write_words(slot * FIRING_WORDS, FIRING_WORDS, RESP_OK, $sformatf("slot %0d", slot));
endtask

// Reads a slot back and counts the words that differ from the image of line
task automatic check_slot(input int slot, input int line, input int count, input string what);
    int bad;
    sdram_read_words(slot * FIRING_WORDS, count, RESP_OK, what);
    bad = 0;
    for (int i = 0; i < count && i < usb.sdram_data.size(); i++)
        if (usb.sdram_data[i] !== firing_word(line, i)) begin
            if (bad < 4)
                fail($sformatf("%s: slot %0d word %0d reads %08h, written %08h", what, slot, i, usb.sdram_data[i],
                               firing_word(line, i)));
            bad++;
        end
    if (usb.sdram_data.size() != count)
        fail($sformatf("%s: %0d of %0d words read", what, usb.sdram_data.size(), count));
    if (bad > 4)
        fail($sformatf("%s: %0d of %0d words differ", what, bad, count));
endtask

// Compares RAW packet index with the image of the case line it carried
task automatic check_raw(input int index, input int line, input int data_line, input string what);
    logic [31:0] word;
    int bad;
    if (index >= usb.raw_received) begin
        fail($sformatf("%s: RAW packet %0d not received", what, index));
        return;
    end
    if (int'(usb.raw_header[index][22:16]) != line)
        fail($sformatf("%s: RAW packet %0d carries line %0d, expected %0d", what, index,
                       usb.raw_header[index][22:16], line));
    if (int'(usb.raw_first_word[index][31:16]) != frame_expected)
        fail($sformatf("%s: RAW packet %0d carries frame %0d, expected %0d", what, index,
                       usb.raw_first_word[index][31:16], frame_expected));
    if (usb.raw_cut[index])
        fail($sformatf("%s: RAW packet %0d was cut", what, index));
    bad = 0;
    for (int i = 0; i < FIRING_WORDS; i++) begin
        word = usb.raw_sample_word(line, i);
        if (word !== firing_word(data_line, i)) begin
            if (bad < 4)
                fail($sformatf("%s: RAW line %0d word %0d is %08h, ADC samples give %08h", what, line, i + 1, word,
                               firing_word(data_line, i)));
            bad++;
        end
    end
    if (bad > 4)
        fail($sformatf("%s: RAW line %0d has %0d of %0d words wrong", what, line, bad, FIRING_WORDS));
endtask

// ----------------------------------------------------------------------------
// Replay
// ----------------------------------------------------------------------------
// Replays lines 0 to nline-1 from their slots and checks every pixel
task automatic replay_frame_and_check(input int nline, input int npix, input real timeout_us, input string what);
    int first;
    int raw_before;
    bit ok;

    first = usb.lines_received;
    raw_before = usb.raw_received;
    axial_for_frame(nline, what);
    write_reg(REG_NLINE, nline);
    write_reg(REG_CONTROL, CONTROL_REPLAY_FRAME);
    usb.wait_lines(first + nline, longint'(timeout_us * 1_000_000.0), ok);
    if (!ok) begin
        fail($sformatf("%s: replay frame gave %0d of %0d lines in %0.0f us", what, usb.lines_received - first, nline,
                       timeout_us));
        return;
    end
    for (int line = 0; line < nline; line++)
        check_line(first + line, line, npix, -1, line % data.nline);
    wait_idle(500.0);
    if (usb.raw_received != raw_before)
        fail($sformatf("%s: %0d RAW packets during a replay", what, usb.raw_received - raw_before));
    frame_expected++;
endtask

// ----------------------------------------------------------------------------
// Trace
// ----------------------------------------------------------------------------
// The word probe is bound only in the Verilator build. Without it every
// record check fails.
`ifdef TB_PROBES
function automatic longint probe_pushes();
    return tb_probes::trace_pushes;
endfunction

function automatic longint probe_lost();
    return tb_probes::trace_lost;
endfunction

// First push with a transmit (0), fault (1) or compare match (2)
function automatic longint probe_first(input int source);
    case (source)
        0:       return tb_probes::trace_first_tx;
        1:       return tb_probes::trace_first_fault;
        default: return tb_probes::trace_first_compare;
    endcase
endfunction

function automatic logic [31:0] probe_word(input longint index);
    return tb_probes::trace_word(index);
endfunction

function automatic logic [31:0] source_word(input int group, input longint index);
    return tb_probes::source_word(group, index);
endfunction
`else
function automatic longint probe_pushes();
    return -1;
endfunction

function automatic longint probe_lost();
    return -1;
endfunction

function automatic longint probe_first(input int source);
    return -1;
endfunction

function automatic logic [31:0] probe_word(input longint index);
    return 32'hxxxx_xxxx;
endfunction

function automatic logic [31:0] source_word(input int group, input longint index);
    return 32'hxxxx_xxxx;
endfunction
`endif

task automatic trace_setup(input logic [31:0] select, input logic [31:0] mask, input logic [31:0] value,
                           input int pre, input int post);
    write_reg(REG_TRACE_SELECT, select);
    write_reg(REG_TRACE_MASK, mask);
    write_reg(REG_TRACE_VALUE, value);
    write_reg(REG_TRACE_PRE, pre);
    write_reg(REG_TRACE_POST, post);
endtask

task automatic trace_arm();
    write_reg(REG_TRACE_CONTROL, TRACE_ARM);
endtask

// Polls TRACE_STATUS until (value & mask) == expected, returns the last value
task automatic wait_trace(input logic [31:0] mask, input logic [31:0] expected, input real timeout_us,
                          input string what, output logic [31:0] value);
    longint deadline;
    deadline = $time + longint'(timeout_us * 1_000_000.0);
    read_reg(REG_TRACE_STATUS, value);
    while ((value & mask) != expected && $time < deadline) begin
        wait_us(5.0);
        read_reg(REG_TRACE_STATUS, value);
    end
    if ((value & mask) != expected)
        fail($sformatf("%s: TRACE_STATUS reads %08h after %0.0f us, expected %08h under %08h", what, value,
                       timeout_us, expected, mask));
endtask

// Uploads the record and waits for every word of it
task automatic trace_upload(input int length, input real timeout_us, input string what);
    logic [31:0] value;
    longint deadline;
    usb.trace_expect();
    write_reg(REG_TRACE_CONTROL, TRACE_UPLOAD);
    wait_trace(32'h8, 32'h0, timeout_us, {what, ": upload"}, value);
    deadline = $time + 200_000_000;
    while (usb.trace_record.size() < length && $time < deadline)
        wait_us(2.0);
    if (usb.trace_record.size() != length)
        fail($sformatf("%s: upload gave %0d words for a record of %0d", what, usb.trace_record.size(), length));
    if (usb.trace_packets != (length + 1023) / 1024)
        fail($sformatf("%s: %0d TRACE packets for %0d words", what, usb.trace_packets, length));
    if (usb.trace_cut)
        fail($sformatf("%s: TRACE packet cut", what));
endtask

// Checks a group 0 upload cut by a reset: the record words from first_word
// on up to the cut, then the zero fill. The cut packet is the last one
// received, and its index word is not counted.
task automatic check_cut_upload(input longint first_word, input string what);
    int total;
    int packet_start;
    int bad;

    total = usb.trace_record.size();
    packet_start = 1024 * (usb.trace_packets - 1);
    note($sformatf("%s: TRACE packet %0d cut after %0d payload words, %0d record words received", what,
                   usb.trace_packets - 1, usb.trace_cut_fill, total));
    if (usb.trace_cut_fill < 1)
        fail($sformatf("%s: cut TRACE packet reports %0d words before the fill", what, usb.trace_cut_fill));
    bad = 0;
    for (int k = 0; k < total; k++) begin
        logic [31:0] expected;
        expected = (k < packet_start + usb.trace_cut_fill - 1) ? 32'(first_word + k) : 32'h0;
        if (usb.trace_record[k] !== expected) begin
            if (bad < 4)
                fail($sformatf("%s: record word %0d is %08h, expected %08h", what, k, usb.trace_record[k], expected));
            bad++;
        end
    end
    if (bad > 4)
        fail($sformatf("%s: %0d of %0d record words wrong around the cut", what, bad, total));
endtask

// Checks the uploaded record of a probe group. Group 0 is checked against
// the word index, groups 1 to 5 against their signals at the source, and
// groups 6 and 7 against the words pushed. trigger_push is the push index of
// the first enabled event, -1 for none.
task automatic check_trace_record(input int pre, input int post, input int group, input longint trigger_push,
                                  input string what);
    logic [31:0] length;
    logic [31:0] trigger;
    longint pushes;
    longint first;
    longint expected_length;
    longint expected_trigger;
    int bad;
    int changes;

    if (probe_pushes() < 0) begin
        fail({what, ": trace word probe not compiled in"});
        return;
    end
    read_reg(REG_TRACE_LENGTH, length);
    read_reg(REG_TRACE_TRIGGER, trigger);
    pushes = probe_pushes();
    note($sformatf("%s: %0d words pushed, LENGTH %0d, TRIGGER %0d, trigger push %0d", what, pushes, length, trigger,
                   trigger_push));
    if (probe_lost() != 0)
        fail($sformatf("%s: %0d words met a full staging FIFO", what, probe_lost()));

    if (trigger_push >= 0) begin
        expected_trigger = (trigger_push < pre) ? trigger_push : pre;
        expected_length = expected_trigger + post;
        if (pushes != trigger_push + post)
            fail($sformatf("%s: %0d words pushed, trigger push %0d and POST %0d give %0d", what, pushes, trigger_push,
                           post, trigger_push + post));
    end else begin
        expected_length = (pushes < pre) ? pushes : pre;
        expected_trigger = expected_length;
    end
    if (length != 32'(expected_length) || trigger != 32'(expected_trigger))
        fail($sformatf("%s: LENGTH %0d TRIGGER %0d, expected %0d and %0d", what, length, trigger, expected_length,
                       expected_trigger));
    trace_upload(int'(length), 20000.0, what);

    first = pushes - longint'(length);
    bad = 0;
    changes = 0;
    for (int k = 0; k < usb.trace_record.size(); k++) begin
        logic [31:0] expected;
        case (group)
            0:             expected = 32'(first + k);
            1, 2, 3, 4, 5: expected = source_word(group, first + k);
            default:       expected = probe_word(first + k);
        endcase
        if (k > 0 && usb.trace_record[k] !== usb.trace_record[k - 1])
            changes++;
        if (usb.trace_record[k] !== expected) begin
            if (bad < 4)
                fail($sformatf("%s: record word %0d is %08h, group %0d at its source %08h", what, k,
                               usb.trace_record[k], group, expected));
            bad++;
        end
    end
    if (bad > 4)
        fail($sformatf("%s: %0d of %0d record words differ", what, bad, usb.trace_record.size()));
    note($sformatf("%s: group %0d record of %0d words changes value %0d times", what, group,
                   usb.trace_record.size(), changes));
    if (group != 0 && usb.trace_record.size() > 1 && changes == 0)
        fail($sformatf("%s: group %0d record holds one value only, so it cannot show a wrong probe", what, group));
endtask
