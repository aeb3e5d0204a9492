// ============================================================================
// case_plan.svh
// Malformed words, register map, windows and concurrent requests
// ============================================================================

// ----------------------------------------------------------------------------
// Shared checks
// ----------------------------------------------------------------------------
// Reads a register that may answer BUSY for a while after a reset. A read
// with no response means the link is blocked, which the caller reports.
task automatic read_settled(input logic [15:0] address, output logic [31:0] value, output int code);
    longint deadline;
    deadline = $time + 200 * 1_000_000;
    do
        read_reg_code(address, value, code);
    while (code == RESP_BUSY && $time < deadline);
endtask

// ----------------------------------------------------------------------------
// Core reset during a trace upload
// ----------------------------------------------------------------------------
// The TRACE packet in flight is completed with zero words and followed by an
// ERROR packet of count 2. UPLOADING, DONE and LENGTH clear, and responses,
// LINE packets and a later upload all reach the host.
task automatic case_core_reset_upload();
    bit ok;
    int code;
    int packets_at_cut;
    longint deadline;
    longint first_word;
    logic [31:0] value;
    logic [31:0] length;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    // Record of about 15,000 words, never triggered
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2_000_000, 1);
    trace_arm();
    wait_us(300.0);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h5, 32'h4, 1000.0, "record for the upload", value);
    read_reg(REG_TRACE_LENGTH, length);
    if (probe_pushes() < 0)
        fail("trace word probe not compiled in");
    first_word = probe_pushes() - longint'(length);

    // Upload slowed by stalls, reset with a TRACE packet on the link
    usb.trace_expect();
    usb.tx_stall_percent = 50;
    write_reg(REG_TRACE_CONTROL, TRACE_UPLOAD);
    deadline = $time + 64'd500_000_000;
    while (!(usb.in_packet && usb.packet_header[31:24] == 8'h92 && usb.packet_index > 2 && usb.trace_packets > 0)
           && $time < deadline)
        #(1000);
    if ($time >= deadline) begin
        fail("no TRACE packet in flight to cut with a core reset");
        return;
    end
    note($sformatf("core reset in TRACE packet %0d after %0d of its words", usb.trace_packets, usb.packet_index));
    pulse_reset("core", 2.0);
    usb.tx_stall_percent = 0;

    // Link alive
    read_settled(REG_TRACE_STATUS, value, code);
    if (code != RESP_OK) begin
        fail($sformatf("TRACE_STATUS read after the core reset answered %s, %s", status_name(code),
                       "the link is blocked behind the cut TRACE packet"));
        return;
    end

    // Cut packet zero-filled, then ERROR of count 2
    deadline = $time + 64'd200_000_000;
    while (!usb.trace_cut && $time < deadline)
        wait_us(2.0);
    if (!usb.trace_cut)
        fail($sformatf("no ERROR of count 2 after %0d TRACE packets", usb.trace_packets));
    else
        check_cut_upload(first_word, "upload cut by the core reset");

    // Upload ended and the record cleared
    if ((value & 32'h3F) != 32'h20)
        fail($sformatf("TRACE_STATUS reads %08h after the core reset, expected 00000020", value));
    expect_reg(REG_TRACE_LENGTH, 32'h7F_FFFF, 32'h0, "LENGTH cleared by the core reset");
    packets_at_cut = usb.trace_packets;
    wait_us(100.0);
    if (usb.trace_packets != packets_at_cut)
        fail($sformatf("%0d TRACE packets after the cut upload", usb.trace_packets - packets_at_cut));

    // Responses, a LINE packet and a new upload
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D56_4246, "ID after the cut upload");
    reload_basis();
    wait_aligned(1500.0);
    traced_fire("line after the cut upload");
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 3000, 1);
    trace_arm();
    wait_us(100.0);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h5, 32'h4, 1000.0, "record after the cut upload", value);
    check_trace_record(3000, 1, 0, -1, "upload after the cut one");
    expect_line_errors_clear("after the case");
endtask

// ----------------------------------------------------------------------------
// Malformed words
// ----------------------------------------------------------------------------
// Takes the ERROR packet that answers a malformed word
task automatic expect_malformed_error(input logic [31:0] word, input string what);
    logic [31:0] header;
    bit answered;
    usb.take_response(word[23:16], header, answered);
    if (!answered) begin
        fail({what, ": no ERROR packet"});
        return;
    end
    if (header != {8'h8F, word[23:16], 16'd1})
        fail($sformatf("%s: answered by %08h, expected ERROR of count 1 with tag %02h", what, header, word[23:16]));
    if (usb.response_word(word[23:16], 0) !== word)
        fail($sformatf("%s: ERROR payload %08h, the malformed word was %08h", what,
                       usb.response_word(word[23:16], 0), word));
endtask

// Takes the ACK of a NOP that followed a cut command
task automatic expect_nop_ack(input logic [7:0] tag, input string what);
    logic [31:0] header;
    bit answered;
    usb.take_response(tag, header, answered);
    if (!answered) begin
        fail({what, ": NOP after the malformed word not answered"});
        return;
    end
    if (header != {8'h81, tag, 16'd1} || usb.response_word(tag, 0) != 32'h0)
        fail($sformatf("%s: NOP answered by %08h status %08h", what, header, usb.response_word(tag, 0)));
endtask

// Word with a fresh tag in bits 23 to 16, so that each ERROR is told apart
function automatic logic [31:0] tagged_word(input logic [7:0] opcode, input logic [15:0] low);
    return {opcode, usb.new_tag(), low};
endfunction

task automatic case_malformed_words();
    logic [7:0]  tag;
    logic [7:0]  nop_tag;
    logic [31:0] word;
    logic [31:0] next_word;
    logic [31:0] value;
    bit ok;

    bring_up();
    wait_sdram_ready(400.0);

    // Header of a REG_WRITE, its address and data then taken as headers
    word = tagged_word(8'h01, 16'd1);
    usb.push_malformed(word, 4'b0111);
    next_word = tagged_word(8'h00, REG_NPIX);
    usb.push_header(next_word);
    nop_tag = usb.new_tag();
    usb.push_header({8'h05, nop_tag, 16'd0});
    expect_malformed_error(word, "malformed header");
    usb.take_response(next_word[23:16], value, ok);
    if (!ok || value != {8'h8F, next_word[23:16], 16'd1} || usb.response_word(next_word[23:16], 0) != next_word)
        fail($sformatf("word after a malformed header answered by %08h, an ERROR for opcode 0 expected", value));
    expect_nop_ack(nop_tag, "malformed header");
    expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX after a malformed REG_WRITE header");

    // Address word of a REG_WRITE, its data word then a NOP header
    tag = usb.new_tag();
    usb.push_header({8'h01, tag, 16'd1});
    word = tagged_word(8'h00, REG_NPIX);
    usb.push_malformed(word, 4'b0011, tag);
    nop_tag = usb.new_tag();
    usb.push_header({8'h05, nop_tag, 16'd0});
    expect_malformed_error(word, "malformed address");
    expect_nop_ack(nop_tag, "malformed address");
    expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX after a malformed address");

    // Second data word of a burst, the first access stands
    tag = usb.new_tag();
    usb.push_header({8'h01, tag, 16'd3});
    usb.push_word({16'h0, REG_NPIX});
    usb.push_word(32'd500);
    word = tagged_word(8'h00, 16'd7);
    usb.push_malformed(word, 4'b1110, tag);
    nop_tag = usb.new_tag();
    usb.push_header({8'h05, nop_tag, 16'd0});
    expect_malformed_error(word, "malformed REG_WRITE data");
    expect_nop_ack(nop_tag, "malformed REG_WRITE data");
    expect_reg(REG_NPIX, 32'h3FF, 500, "NPIX written ahead of the malformed word");
    expect_reg(REG_NLINE, 32'h7F, 127, "NLINE not written by the malformed word");
    write_reg(REG_NPIX, 1000);

    // Discarded payload of a refused SDRAM_WRITE, ERROR in place of REFUSED
    tag = usb.new_tag();
    usb.push_header({8'h03, tag, 16'd4});
    usb.push_word(32'h007F_FFFE);
    usb.push_word(32'h1111_1111);
    word = tagged_word(8'h00, 16'h2222);
    usb.push_malformed(word, 4'b0000, tag);
    nop_tag = usb.new_tag();
    usb.push_header({8'h05, nop_tag, 16'd0});
    expect_malformed_error(word, "malformed word in a discarded payload");
    expect_nop_ack(nop_tag, "malformed word in a discarded payload");
    // The fourth payload word, now a NOP header
    nop_tag = usb.new_tag();
    usb.push_header({8'h05, nop_tag, 16'd0});
    expect_nop_ack(nop_tag, "second word after the discarded payload");

    // SDRAM_WRITE data, the rest of the count written as zeros
    usb.sdram_data.delete();
    for (int i = 0; i < 16; i++)
        usb.sdram_data.push_back(32'h5A00_0000 + i);
    sdram_write_words(32'h1000, 16, RESP_OK, "pattern under the cut write");
    tag = usb.new_tag();
    usb.push_header({8'h03, tag, 16'd16});
    usb.push_word(32'h1000);
    for (int i = 0; i < 5; i++)
        usb.push_word(32'hC0DE_0000 + i);
    word = tagged_word(8'h00, 16'h3333);
    usb.push_malformed(word, 4'b1011, tag);
    nop_tag = usb.new_tag();
    usb.push_header({8'h05, nop_tag, 16'd0});
    expect_malformed_error(word, "malformed SDRAM_WRITE data");
    expect_nop_ack(nop_tag, "malformed SDRAM_WRITE data");
    sdram_read_words(32'h1000, 16, RESP_OK, "cut write read back");
    for (int i = 0; i < 16 && i < usb.sdram_data.size(); i++)
        if (usb.sdram_data[i] !== ((i < 5) ? 32'hC0DE_0000 + i : 32'h0))
            fail($sformatf("SDRAM word %0d reads %08h after the cut write, expected %08h", i, usb.sdram_data[i],
                           (i < 5) ? 32'hC0DE_0000 + i : 32'h0));

    // Nothing left over
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D56_4246, "ID after the malformed words");
    if (usb.pending_responses() != 0)
        fail($sformatf("%0d responses left over", usb.pending_responses()));
    if (usb.outstanding.size() != 0)
        fail($sformatf("%0d commands never answered", usb.outstanding.size()));
endtask

// ----------------------------------------------------------------------------
// Register map and reset values
// ----------------------------------------------------------------------------
localparam int KIND_NONE = 0;
localparam int KIND_RO   = 1;
localparam int KIND_RW   = 2;
localparam int KIND_WO   = 3;
localparam int KIND_RW1C = 4;

localparam int HOME_FIXED = 0;
localparam int HOME_CTRL  = 1;
localparam int HOME_CORE  = 2;
localparam int HOME_LANE  = 3;

function automatic int register_kind(input logic [15:0] address);
    case (address)
        REG_ID, REG_VERSION, REG_STATUS, REG_DROP_COUNT, REG_LINE_COUNT, REG_ARRIVAL_L, REG_ARRIVAL_R,
        REG_CYCLES_PER_PIXEL, REG_LINE_CYCLES, REG_TRACE_STATUS, REG_TRACE_LENGTH, REG_TRACE_TRIGGER,
        REG_SDRAM_STATUS:
            return KIND_RO;
        REG_NPIX, REG_NLINE, REG_LINE_SELECT, REG_DLOAD, REG_AXIAL, REG_CAPTURE_DELAY, REG_WINDOW, REG_SPI_CONTROL,
        REG_SPI_DATA, REG_FE_RESET, REG_TRACE_SELECT, REG_TRACE_MASK, REG_TRACE_VALUE, REG_TRACE_PRE,
        REG_TRACE_POST, REG_SDRAM_SPLIT, REG_RAW_CONTROL, REG_SDRAM_PHASE:
            return KIND_RW;
        REG_CONTROL, REG_TRACE_CONTROL:
            return KIND_WO;
        REG_ERROR:
            return KIND_RW1C;
        default:
            return KIND_NONE;
    endcase
endfunction

function automatic int register_home(input logic [15:0] address);
    case (address)
        REG_ID, REG_VERSION:
            return HOME_FIXED;
        REG_STATUS, REG_DROP_COUNT, REG_LINE_COUNT, REG_CYCLES_PER_PIXEL, REG_LINE_CYCLES, REG_TRACE_STATUS,
        REG_TRACE_LENGTH, REG_TRACE_TRIGGER, REG_SDRAM_STATUS:
            return HOME_CORE;
        REG_ARRIVAL_L, REG_ARRIVAL_R:
            return HOME_LANE;
        default:
            return HOME_CTRL;
    endcase
endfunction

function automatic logic [31:0] register_reset(input logic [15:0] address);
    case (address)
        REG_ID:          return 32'h4D56_4246;
        REG_VERSION:     return VERSION_RELEASE;
        REG_NPIX:        return 32'h0000_03E8;
        REG_NLINE:       return 32'h0000_007F;
        REG_DLOAD:       return 32'h0000_0290;
        REG_WINDOW:      return 32'h0002_0860;
        REG_TRACE_POST:  return 32'h0000_0001;
        REG_SDRAM_SPLIT: return 32'h0000_0012;
        REG_SDRAM_PHASE: return 32'h0003_0003;
        default:         return 32'h0;
    endcase
endfunction

// Values that differ from the reset values and leave the sides aligned
function automatic logic [31:0] register_test_value(input logic [15:0] address);
    case (address)
        REG_NPIX:          return 32'd64;
        REG_NLINE:         return 32'd2;
        REG_LINE_SELECT:   return 32'd1;
        REG_DLOAD:         return 32'h0000_0123;
        REG_AXIAL:         return 32'h0000_0001;
        REG_CAPTURE_DELAY: return 32'd77;
        REG_WINDOW:        return 32'h0002_0760;
        REG_SPI_CONTROL:   return 32'h0000_0032;
        REG_SPI_DATA:      return 32'hA5A5_1234;
        REG_TRACE_SELECT:  return 32'h0000_0405;
        REG_TRACE_MASK:    return 32'hFFFF_0000;
        REG_TRACE_VALUE:   return 32'h1234_5678;
        REG_TRACE_PRE:     return 32'd300;
        REG_TRACE_POST:    return 32'd7;
        REG_SDRAM_SPLIT:   return 32'd20;
        REG_RAW_CONTROL:   return 32'd1;
        REG_SDRAM_PHASE:   return 32'h0004_0004;
        default:           return 32'h0;
    endcase
endfunction

// Bits compared across a reset. The alignment bits and ARRIVAL_x follow the
// sides, which measure again after most resets, and the SDRAM ready bits
// follow the SDRAM, so these are left out.
function automatic logic [31:0] register_mask(input logic [15:0] address);
    case (address)
        REG_STATUS:       return 32'h0000_FF79;
        REG_TRACE_STATUS: return 32'h0000_001F;
        REG_SDRAM_STATUS: return 32'h0000_0002;
        REG_ARRIVAL_L,
        REG_ARRIVAL_R:    return 32'h0;
        default:          return 32'hFFFF_FFFF;
    endcase
endfunction

// Reads every address from 0x0000 to 0x00FF and checks the answer of each
// against the map. The values read are left in map_values. Arrays are kept
// here rather than passed, because Icarus takes no unpacked array argument.
logic [31:0] map_values [256];
logic [31:0] map_earlier [256];

function automatic logic [31:0] map_value(input logic [15:0] address);
    return map_values[address[7:0]];
endfunction

task automatic sweep_map(input string what);
    logic [31:0] value;
    int code;
    int expected;
    for (int address = 0; address < 256; address++) begin
        read_settled(16'(address), value, code);
        map_values[address] = value;
        case (register_kind(16'(address)))
            KIND_NONE: expected = RESP_ADDRESS;
            KIND_WO:   expected = RESP_REFUSED;
            default:   expected = RESP_OK;
        endcase
        if (code != expected)
            fail($sformatf("%s: read of %04h answered %s, expected %s", what, address, status_name(code),
                           status_name(expected)));
        if (code == RESP_OK && register_kind(16'(address)) == KIND_NONE)
            fail($sformatf("%s: unmapped address %04h reads %08h", what, address, value));
    end
endtask

// Every register after one domain reset: the registers of that domain hold
// their reset values and every other keeps the value in map_earlier
task automatic check_after_reset(input string domain, input int home);
    logic [31:0] expected;
    logic [31:0] mask;

    sweep_map({"after the ", domain, " reset"});
    for (int address = 0; address < 256; address++) begin
        logic [15:0] name;
        name = 16'(address);
        if (register_kind(name) == KIND_NONE || register_kind(name) == KIND_WO)
            continue;
        mask = register_mask(name);
        if (register_home(name) == home || register_home(name) == HOME_FIXED)
            expected = register_reset(name);
        else
            expected = map_earlier[address];

        // Finished record retired by the SDRAM reset
        if (domain == "sdram" && name == REG_TRACE_STATUS)
            expected[TRACE_DONE] = 1'b0;
        if (domain == "sdram" && (name == REG_TRACE_LENGTH || name == REG_TRACE_TRIGGER))
            expected = 32'h0;

        if ((map_values[address] & mask) !== (expected & mask))
            fail($sformatf("after the %s reset register %04h reads %08h, expected %08h under mask %08h", domain,
                           address, map_values[address], expected, mask));
    end
endtask

// Table edges: the first and last word of each table and one past each end
task automatic check_table_edges(input string what);
    logic [31:0] value;
    write_reg(16'h0FFF, 32'h0, RESP_ADDRESS);
    write_reg(TABLE_BASIS, data.basis[0]);
    write_reg(TABLE_BASIS + 16'h3F, data.basis[63]);
    write_reg(16'h1040, 32'h0, RESP_ADDRESS);
    write_reg(16'h10FF, 32'h0, RESP_ADDRESS);
    write_reg(TABLE_COEF, data.coef[0]);
    write_reg(TABLE_COEF + 16'h7F, data.coef[127]);
    write_reg(16'h1180, 32'h0, RESP_ADDRESS);
    write_reg(16'h3FFF, 32'h100, RESP_ADDRESS);
    write_reg(TABLE_PROFILE, data.profile_word(0, 0));
    write_reg(TABLE_PROFILE + 16'(1024 * 15 + 999), data.profile_word(15, 999));
    write_reg(16'h7FFF, 32'h100, RESP_ADDRESS);
    write_reg(16'h8000, 32'h100, RESP_ADDRESS);
    write_reg(16'hFFFF, 32'h100, RESP_ADDRESS);
    read_reg(TABLE_BASIS, value, RESP_REFUSED);
    read_reg(TABLE_COEF + 16'h7F, value, RESP_REFUSED);
    read_reg(TABLE_PROFILE, value, RESP_REFUSED);
    read_reg(16'h1040, value, RESP_ADDRESS);
    expect_error_bit(ERROR_PROFILE_RANGE, 1'b0, what);
endtask

function automatic string map_domain(input int index);
    case (index)
        0:       return "lane_l";
        1:       return "lane_r";
        2:       return "sample";
        3:       return "host";
        4:       return "core";
        5:       return "sdram";
        default: return "ctrl";
    endcase
endfunction

// AXIAL is checked on the whole word, so only 0 and 1 are taken
task automatic axial_word_checks();
    write_reg(REG_AXIAL, 32'h0);
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, 32'h0, "AXIAL after a write of 0");
    write_reg(REG_AXIAL, 32'h1);
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, 32'h1, "AXIAL after a write of 1");
    write_reg(REG_AXIAL, 32'h2, RESP_REFUSED);
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, 32'h1, "AXIAL after a refused write of 2");
    write_reg(REG_AXIAL, 32'h8000_0001, RESP_REFUSED);
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, 32'h1, "AXIAL after a refused write of 80000001");
    write_reg(REG_AXIAL, 32'h0);
    write_reg(REG_AXIAL, 32'h8000_0000, RESP_REFUSED);
    write_reg(REG_AXIAL, 32'hFFFF_FFFF, RESP_REFUSED);
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, 32'h0, "AXIAL after refused writes of 80000000 and FFFFFFFF");
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "refused AXIAL writes set no error bit");
endtask

task automatic case_register_map();
    bit ok;
    int first;
    int code;
    logic [31:0] value;

    load_case("short_frame_stalls", ok);
    if (!ok)
        return;
    bring_up();
    wait_aligned(1500.0);
    wait_sdram_ready(400.0);

    // Values after configuration
    sweep_map("after configuration");
    for (int address = 0; address < 256; address++)
        if (register_kind(16'(address)) != KIND_NONE && register_kind(16'(address)) != KIND_WO &&
            register_home(16'(address)) != HOME_LANE &&
            (map_values[address] & register_mask(16'(address))) !== register_reset(16'(address)))
            fail($sformatf("register %04h reads %08h after configuration, reset value %08h", address,
                           map_values[address], register_reset(16'(address))));
    if (map_value(REG_STATUS) != 32'h6)
        fail($sformatf("STATUS reads %08h with both sides aligned, expected 00000006", map_value(REG_STATUS)));
    if (map_value(REG_TRACE_STATUS) != 32'h20 || map_value(REG_SDRAM_STATUS) != 32'h1)
        fail($sformatf("TRACE_STATUS %08h and SDRAM_STATUS %08h with the SDRAM ready",
                       map_value(REG_TRACE_STATUS), map_value(REG_SDRAM_STATUS)));

    // Writes to every address
    for (int address = 0; address < 256; address++) begin
        logic [15:0] name;
        name = 16'(address);
        case (register_kind(name))
            KIND_NONE: write_reg(name, 32'hFFFF_FFFF, RESP_ADDRESS);
            KIND_RO:   write_reg(name, ~map_values[address], RESP_REFUSED);
            KIND_RW:   write_reg(name, map_values[address]);
            KIND_RW1C: write_reg(name, 32'h0);
            default:   ;
        endcase
    end
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_TRACE_CONTROL, 32'h0, RESP_REFUSED);
    axial_word_checks();
    sweep_map("after the writes");
    for (int address = 0; address < 256; address++)
        if (register_kind(16'(address)) == KIND_RO && register_home(16'(address)) != HOME_LANE &&
            (map_values[address] & register_mask(16'(address))) !== register_reset(16'(address)))
            fail($sformatf("read-only register %04h reads %08h after a refused write", address, map_values[address]));
    check_table_edges("table edges");

    // Counters that the core reset clears
    load_tables(data.npix);
    first = usb.lines_received;
    plan_clear();
    plan_firing(1);
    write_reg(REG_LINE_SELECT, 1);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    if (!ok)
        fail("no line packet for the counters");
    else
        check_line(first, 1, data.npix);
    wait_idle(500.0);

    // Test values in every read-write register, a record and an error bit.
    // The split is written ahead of the record, because a change retires it.
    for (int address = 0; address < 256; address++)
        if (register_kind(16'(address)) == KIND_RW && 16'(address) != REG_FE_RESET)
            write_reg(16'(address), register_test_value(16'(address)));
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 500, 1);
    trace_arm();
    wait_us(20.0);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h5, 32'h4, 1000.0, "record before the resets", value);
    for (logic [15:0] address = REG_TRACE_SELECT; address <= REG_TRACE_POST; address++)
        write_reg(address, register_test_value(address));
    write_reg(TABLE_PROFILE, 32'h0000_002F, RESP_REFUSED);
    usb.expected_npix = 64;
    wait_aligned(1500.0);
    sweep_map("with the test values");
    for (int address = 0; address < 256; address++)
        if (register_kind(16'(address)) == KIND_RW && map_values[address] != register_test_value(16'(address)))
            fail($sformatf("register %04h reads %08h, written %08h", address, map_values[address],
                           register_test_value(16'(address))));
    value = map_value(REG_STATUS);
    if (map_value(REG_LINE_COUNT) != 32'h1 || map_value(REG_LINE_CYCLES) == 32'h0 ||
        map_value(REG_CYCLES_PER_PIXEL) == 32'h0 || map_value(REG_TRACE_LENGTH) == 32'h0 ||
        value[15:8] != 8'd1 || map_value(REG_ERROR) != 32'h1)
        fail($sformatf("before the resets: LINE_COUNT %0d LINE_CYCLES %0d CYCLES_PER_PIXEL %0d TRACE_LENGTH %0d %s",
                       map_value(REG_LINE_COUNT), map_value(REG_LINE_CYCLES), map_value(REG_CYCLES_PER_PIXEL),
                       map_value(REG_TRACE_LENGTH), $sformatf("STATUS %08h ERROR %08h", map_value(REG_STATUS),
                                                              map_value(REG_ERROR))));

    // One domain at a time, the control domain last
    for (int index = 0; index < 7; index++) begin
        string domain;
        int home;
        domain = map_domain(index);
        home = (domain == "core") ? HOME_CORE : (domain == "ctrl") ? HOME_CTRL : -1;

        // The core reset has already retired the record made above, so a
        // triggered one is made again for the SDRAM reset to retire.
        if (domain == "sdram") begin
            trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'd300, 500, 20);
            trace_arm();
            wait_trace(32'h5, 32'h4, 1000.0, "record before the sdram reset", value);
            expect_reg(REG_TRACE_STATUS, 32'h1F, 32'h6, "record before the sdram reset");
            expect_reg(REG_TRACE_LENGTH, 32'h7F_FFFF, 32'd320, "record before the sdram reset");
            expect_reg(REG_TRACE_TRIGGER, 32'h7F_FFFF, 32'd300, "record before the sdram reset");
        end

        sweep_map({"before the ", domain, " reset"});
        for (int address = 0; address < 256; address++)
            map_earlier[address] = map_values[address];
        if (domain == "ctrl") begin
            write_reg(REG_FE_RESET, 32'h3);
            if (fe_l_reset_n !== 1'b0 || fe_r_reset_n !== 1'b0)
                fail("FE_RESET 3 leaves an ADC reset pin high");
        end
        note($sformatf("%s reset", domain));
        if (domain == "sdram")
            fork
                pulse_reset(domain, 5.0);
                begin
                    wait_us(2.0);
                    expect_reg(REG_TRACE_LENGTH, 32'h7F_FFFF, 32'h0, "LENGTH 2 us into the sdram reset");
                end
            join
        else
            pulse_reset(domain, 5.0);
        if (domain == "core") begin
            read_settled(REG_ARRIVAL_L, value, code);
            if (code != RESP_OK || value != 32'h0)
                fail($sformatf("ARRIVAL_L reads %08h (%s) after the core reset, expected 0", value,
                               status_name(code)));
            read_settled(REG_ARRIVAL_R, value, code);
            if (code != RESP_OK || value != 32'h0)
                fail($sformatf("ARRIVAL_R reads %08h (%s) after the core reset, expected 0", value,
                               status_name(code)));
        end
        if (domain == "ctrl" && (fe_l_reset_n !== 1'b1 || fe_r_reset_n !== 1'b1))
            fail("ADC reset pins low after the control reset");
        if (domain == "sdram")
            wait_sdram_ready(400.0);
        check_after_reset(domain, home);
        wait_aligned(1500.0);
    end
endtask

// ----------------------------------------------------------------------------
// Window extremes
// ----------------------------------------------------------------------------
// DELAY holds bits 7 to 0 of the reading unwrapped into the range of the
// window, so it is compared modulo 256, a bit either way for rounding
function automatic bit window_reading_matches(input int side, input logic [31:0] window, input int delay_field);
    real reading;
    real low;
    real difference;
    reading = expected_reading(side);
    low = real'(window[7:0]) - real'(window[23:16]) - 0.5;
    while (reading < low)
        reading += 12.0;
    while (reading >= low + 12.0)
        reading -= 12.0;
    difference = real'(delay_field) - reading;
    while (difference > 128.0)
        difference -= 256.0;
    while (difference <= -128.0)
        difference += 256.0;
    return difference <= 1.0 && difference >= -1.0;
endfunction

// Writes WINDOW, waits for both sides to measure again and checks the
// outcome: both sides aligned, or both failed with their guard errors
task automatic window_trial(input logic [31:0] window, input bit expect_aligned, input string what);
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] arrival;
    bit ok;

    write_reg(REG_WINDOW, window);
    expect_reg(REG_WINDOW, 32'hFF_FFFF, window, {what, ": WINDOW read back"});
    wait_us(20.0);
    clear_errors();
    wait_outcome(1500.0, status, error, ok);
    if (!ok) begin
        fail($sformatf("%s: no outcome, STATUS %08h ERROR %08h", what, status, error));
        return;
    end
    wait_us(10.0);
    read_reg(REG_STATUS, status);
    read_reg(REG_ERROR, error);
    for (int side = 0; side < 2; side++) begin
        read_reg((side == 0) ? REG_ARRIVAL_L : REG_ARRIVAL_R, arrival);
        note($sformatf("%s: side %0d STATUS %08h ERROR %08h ARRIVAL %08h, reading %0.2f", what, side, status, error,
                       arrival, expected_reading(side)));
        if (expect_aligned) begin
            if (!status[STATUS_ALIGNED_L + side] || status[STATUS_FAILED_L + side] || error[ERROR_GUARD_L + side] ||
                !arrival[31])
                fail($sformatf("%s: side %0d not aligned, STATUS %08h ERROR %08h ARRIVAL %08h", what, side, status,
                               error, arrival));
        end else begin
            if (status[STATUS_ALIGNED_L + side] || !status[STATUS_FAILED_L + side] || !error[ERROR_GUARD_L + side] ||
                arrival[31] || arrival[23:8] != 16'h0)
                fail($sformatf("%s: side %0d not failed with its guard error, STATUS %08h ERROR %08h ARRIVAL %08h",
                               what, side, status, error, arrival));
        end
        if (!window_reading_matches(side, window, int'(arrival[7:0])))
            fail($sformatf("%s: side %0d DELAY %0d does not match the reading %0.2f under WINDOW %08h", what, side,
                           arrival[7:0], expected_reading(side), window));
    end
endtask

// Both ADCs are stopped while their timing changes
task automatic set_board(input int latency, input int output_delay);
    adc_l.powered = 1'b0;
    adc_r.powered = 1'b0;
    wait_us(0.5);
    for (int side = 0; side < 2; side++)
        set_side_timing(side, clock_out_nominal, clock_return_nominal, latency, output_delay);
    wait_us(0.5);
    adc_l.powered = 1'b1;
    adc_r.powered = 1'b1;
endtask

task automatic case_window_extremes();
    bit ok;

    read_timing_plusargs();
    load_case("short_frame_stalls", ok);
    if (!ok)
        return;
    bring_up();
    wait_aligned(1500.0);

    // START below 12, D outside the window and D of 12 or more inside it
    window_trial(32'h0002_0808, 1'b0, "START 8");
    window_trial(32'h0002_080A, 1'b1, "START 10, reading inside the window");

    // Unwrap range above 255, DELAY modulo 256
    window_trial(32'h0002_08FA, 1'b1, "START 250");

    // A board whose round trip is under one sample, with a window around it
    set_board(0, adc_output_nominal);
    window_trial(32'h0000_0804, 1'b0, "short board, START 4");
    window_trial(32'h0002_080C, 1'b1, "short board, START 12");

    // Back to the nominal board and the reset window
    set_board(adc_latency_nominal, adc_output_nominal);
    window_trial(WINDOW_RESET, 1'b1, "reset window");
endtask

// ----------------------------------------------------------------------------
// SPI: two bytes, timing and writes during a transfer
// ----------------------------------------------------------------------------
task automatic check_spi_timing(input int side, input string what);
    longint lead;
    longint lag;
    longint shortest;
    longint longest;
    lead = (side != 0) ? spi_r.last_lead_ps : spi_l.last_lead_ps;
    lag = (side != 0) ? spi_r.last_lag_ps : spi_l.last_lag_ps;
    shortest = (side != 0) ? spi_r.shortest_period_ps : spi_l.shortest_period_ps;
    longest = (side != 0) ? spi_r.longest_period_ps : spi_l.longest_period_ps;
    note($sformatf("%s: spi_cs_n lead %0d ps, lag %0d ps, spi_sclk period %0d to %0d ps", what, lead, lag, shortest,
                   longest));
    if (lead < 79_000 || lead > 81_000)
        fail($sformatf("%s: first spi_sclk rise %0d ps after spi_cs_n falls, 80 ns expected", what, lead));
    if (lag < 79_000 || lag > 81_000)
        fail($sformatf("%s: spi_cs_n rises %0d ps after the last spi_sclk fall, 80 ns expected", what, lag));
    if (shortest < 159_000 || longest > 161_000)
        fail($sformatf("%s: spi_sclk period %0d to %0d ps, 160 ns (6.25 MHz) expected", what, shortest, longest));
endtask

task automatic case_spi_transfers();
    logic [31:0] value;
    int left_before;
    int right_before;
    longint deadline;

    bring_up();

    // Two bytes on each side
    spi_transfer(0, 2, 32'h0000_C3A5);
    check_spi_timing(0, "two bytes left");
    spi_transfer(1, 2, 32'h0000_5A0F);
    check_spi_timing(1, "two bytes right");
    spi_transfer(1, 4, 32'h8001_7FFE);
    check_spi_timing(1, "four bytes right");

    // START clear stores SIDE and LENGTH, any LENGTH, and starts nothing
    left_before = spi_l.transfers;
    right_before = spi_r.transfers;
    write_reg(REG_SPI_CONTROL, 32'h0000_00F2);
    expect_reg(REG_SPI_CONTROL, 32'hFF, 32'hF2, "SPI_CONTROL with START clear");
    write_reg(REG_SPI_CONTROL, 32'h0000_00F3, RESP_REFUSED);
    wait_us(5.0);
    if (spi_l.transfers != left_before || spi_r.transfers != right_before)
        fail("a SPI_CONTROL write without START, or a refused one, started a transfer");

    // Writes during a transfer are BUSY and change nothing
    write_reg(REG_SPI_DATA, 32'hA1B2_C3D4);
    write_reg(REG_SPI_CONTROL, 32'h0000_0033);
    write_reg(REG_SPI_CONTROL, 32'h0000_0001, RESP_BUSY);
    write_reg(REG_SPI_DATA, 32'h0F0F_0F0F, RESP_BUSY);
    read_reg(REG_SPI_CONTROL, value);
    if (value[7:0] != 8'h33)
        fail($sformatf("SPI_CONTROL reads %08h during the transfer, expected 00000033", value));
    deadline = $time + 100_000_000;
    do
        read_reg(REG_SPI_CONTROL, value);
    while (value[0] && $time < deadline);
    if (value[7:0] != 8'h32)
        fail($sformatf("SPI_CONTROL reads %08h after the transfer, expected 00000032", value));
    if (spi_r.transfers != right_before + 1 || spi_l.transfers != left_before)
        fail($sformatf("%0d right and %0d left transfers for one right transfer", spi_r.transfers - right_before,
                       spi_l.transfers - left_before));
    if (spi_r.last_mosi != 32'hA1B2_C3D4)
        fail($sformatf("right device received %08h, SPI_DATA held A1B2C3D4 before the busy writes",
                       spi_r.last_mosi));
    expect_reg(REG_SPI_DATA, 32'hFFFF_FFFF, spi_r.reply, "SPI_DATA after a transfer with busy writes");
    check_spi_timing(1, "transfer with busy writes");
endtask

// ----------------------------------------------------------------------------
// LINE_SELECT while busy and LINE_CYCLES
// ----------------------------------------------------------------------------
// A LINE_SELECT write during a line is taken, the running line keeps its
// index and the next FIRE_LINE uses the new one
task automatic case_line_select_busy();
    bit ok;
    int first;
    logic [31:0] status;

    prepare("short_frame_stalls", -1, ok);
    if (!ok)
        return;
    first = usb.lines_received;
    plan_clear();
    plan_firing(0);
    plan_firing(1);
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    read_reg(REG_STATUS, status);
    if (!status[STATUS_BUSY])
        fail($sformatf("STATUS %08h right after FIRE_LINE, BUSY expected", status));
    write_reg(REG_LINE_SELECT, 1);
    expect_reg(REG_LINE_SELECT, 32'h7F, 1, "LINE_SELECT written while busy");
    read_reg(REG_STATUS, status);
    if (status[15:8] != 8'd0)
        fail($sformatf("STATUS.LINE reads %0d after the write while busy, the running line is 0", status[15:8]));
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok)
        fail("no line packet for line 0");
    else
        check_line(first, 0, data.npix);

    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 2, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok)
        fail("no line packet after the LINE_SELECT change");
    else
        check_line(first + 1, 1, data.npix);
    expect_no_errors("after the lines");
endtask

// LINE_CYCLES against the time the host sees from the FIRE_LINE write to the
// last word of the LINE packet. The fire request follows the write by less
// than the command path, and the last pixel reaches the host a few words
// after it is handed over, so the host time exceeds LINE_CYCLES by a little.
task automatic line_cycles_trial(input int line, input string what);
    bit ok;
    int first;
    longint sent;
    real host_us;
    real line_us;
    logic [31:0] cycles;

    first = usb.lines_received;
    plan_clear();
    plan_firing(line);
    write_reg(REG_LINE_SELECT, line);
    sent = $time;
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok) begin
        fail({what, ": no line packet"});
        return;
    end
    check_line(first, line, data.npix);
    read_reg(REG_LINE_CYCLES, cycles);
    host_us = real'(usb.line_time[first] - sent) / 1.0e6;
    line_us = real'(cycles) * 0.02;
    note($sformatf("%s: LINE_CYCLES %0d (%0.2f us), FIRE_LINE write to the last LINE word %0.2f us", what, cycles,
                   line_us, host_us));
    if (line_us > host_us || host_us - line_us > 4.0)
        fail($sformatf("%s: LINE_CYCLES gives %0.2f us against %0.2f us at the host", what, line_us, host_us));
endtask

task automatic case_line_cycles();
    bit ok;

    prepare("short_frame_stalls", -1, ok);
    if (!ok)
        return;
    line_cycles_trial(0, "line 0");
    line_cycles_trial(1, "line 1");
    set_capture_delay(4095);
    line_cycles_trial(0, "line 0, capture delay 4095");
    set_capture_delay(0);
    expect_no_errors("after the lines");
endtask

// ----------------------------------------------------------------------------
// Address word bits 31 to 16
// ----------------------------------------------------------------------------
task automatic expect_burst_status(input logic [31:0] status, input int code, input int accepted, input string what);
    if (status === 32'hFFFF_FFFF || int'(status[1:0]) != code || int'(status[15:8]) != accepted)
        fail($sformatf("%s: status %08h, expected %s with %0d accepted", what, status, status_name(code), accepted));
endtask

task automatic case_address_high();
    logic [31:0] header;
    logic [31:0] status;

    bring_up();

    // Bit 16 set: every access answers ADDRESS, none reaches the register
    usb.block_data[0] = 32'h0001_0000;
    usb.raw_command(8'h02, 16'd1, 1, header, status);
    expect_burst_status(status, RESP_ADDRESS, 0, "REG_READ at 0x10000");
    if (usb.response_word(header[23:16], 1) != 32'h0)
        fail($sformatf("REG_READ at 0x10000 returned %08h", usb.response_word(header[23:16], 1)));
    usb.block_data[0] = 32'h8000_0005;
    usb.block_data[1] = 32'd7;
    usb.raw_command(8'h01, 16'd1, 2, header, status);
    expect_burst_status(status, RESP_ADDRESS, 0, "REG_WRITE at 0x80000005");
    usb.block_data[0] = 32'h0001_FFFF;
    usb.raw_command(8'h02, 16'd1, 1, header, status);
    expect_burst_status(status, RESP_ADDRESS, 0, "REG_READ at 0x1FFFF");
    expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX after a write with address bit 31");

    // Bursts across 0xFFFF do not wrap onto ID, VERSION and NPIX
    usb.reg_read_block(16'hFFFE, 4, status);
    expect_burst_status(status, RESP_ADDRESS, 0, "REG_READ of 4 from 0xFFFE");
    for (int i = 0; i < 4; i++)
        if (usb.block_data[i] != 32'h0)
            fail($sformatf("REG_READ from 0xFFFE word %0d is %08h", i, usb.block_data[i]));
    for (int i = 0; i < 7; i++)
        usb.block_data[i] = 32'd7;
    usb.reg_write_block(16'hFFFF, 7, status);
    expect_burst_status(status, RESP_ADDRESS, 0, "REG_WRITE of 7 from 0xFFFF");
    expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX after a burst across 0xFFFF");
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D56_4246, "ID after the bursts");
endtask

// ----------------------------------------------------------------------------
// Bursts past 0x1FFFF
// ----------------------------------------------------------------------------
// Values written by address_wrap, and those that the read-only registers
// below 0x0010 hold with both sides aligned and no line fired
function automatic logic [31:0] wrap_expected(input logic [15:0] address);
    case (address)
        REG_ID:            return 32'h4D56_4246;
        REG_VERSION:       return VERSION_RELEASE;
        REG_STATUS:        return 32'h0000_0006;
        REG_ERROR:         return 32'h0000_0001;
        REG_NPIX:          return 32'd1000;
        REG_NLINE:         return 32'd64;
        REG_LINE_SELECT:   return 32'd90;
        REG_DLOAD:         return 32'h0000_0300;
        REG_CAPTURE_DELAY: return 32'd100;
        default:           return 32'h0;
    endcase
endfunction

logic [31:0] burst_words [256];

// The host model's register tasks send a 16-bit address, so the whole
// address word is sent here. Every data word of a write is value, and the
// words of a read are left in burst_words.
task automatic wrap_burst(input bit write, input logic [31:0] address, input int count, input logic [31:0] value,
                          input int code, input int accepted);
    logic [31:0] header;
    logic [31:0] status;
    logic [31:0] expected;
    string what;

    if (write)
        what = $sformatf("REG_WRITE of %0d at %08h", count, address);
    else
        what = $sformatf("REG_READ of %0d at %08h", count, address);
    usb.block_data[0] = address;
    for (int i = 1; i <= count; i++)
        usb.block_data[i] = value;
    usb.raw_command(write ? 8'h01 : 8'h02, 16'(count), write ? count + 1 : 1, header, status);
    if (status === 32'hFFFF_FFFF) begin
        fail({what, ": no response"});
        return;
    end
    if (header[31:24] != (write ? 8'h81 : 8'h82) || int'(header[15:0]) != (write ? 1 : count + 1)) begin
        fail($sformatf("%s: answered by header %08h", what, header));
        return;
    end

    expected = {16'h0, 8'(accepted), 6'h0, 2'(code)};
    note($sformatf("%s: status %08h", what, status));
    if (status !== expected)
        fail($sformatf("%s: status %08h, expected %08h (%s with %0d accepted)", what, status, expected,
                       status_name(code), accepted));

    for (int i = 0; i < count && !write; i++) begin
        burst_words[i] = usb.response_word(header[23:16], i + 1);
        if (i >= accepted && burst_words[i] !== 32'h0)
            fail($sformatf("%s: data word %0d is %08h, a failed read returns 0", what, i, burst_words[i]));
    end
endtask

// Every address from 0x0000 to 0x00FF, with the low block against its
// expected values
task automatic wrap_sweep(input string what);
    sweep_map(what);
    for (int address = 0; address <= int'(REG_AXIAL); address++)
        if (register_kind(16'(address)) != KIND_NONE && register_kind(16'(address)) != KIND_WO &&
            map_values[address] !== wrap_expected(16'(address)))
            fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, map_values[address],
                           wrap_expected(16'(address))));
endtask

task automatic case_address_wrap();
    int lines_first;

    bring_up();
    wait_aligned(1500.0);
    wait_sdram_ready(400.0);
    lines_first = usb.lines_received;

    // Known values in the low block
    write_reg(REG_NPIX, wrap_expected(REG_NPIX));
    write_reg(REG_NLINE, wrap_expected(REG_NLINE));
    write_reg(REG_LINE_SELECT, wrap_expected(REG_LINE_SELECT));
    write_reg(REG_DLOAD, wrap_expected(REG_DLOAD));
    write_reg(REG_CAPTURE_DELAY, wrap_expected(REG_CAPTURE_DELAY));
    write_reg(REG_ERROR, 32'h0000_03FF);
    write_reg(TABLE_PROFILE, 32'h0000_002F, RESP_REFUSED);
    wrap_sweep("before the bursts");
    for (int address = 0; address < 256; address++)
        map_earlier[address] = map_values[address];

    // Address bits 31 to 16 set
    // Wrapped to 0x0000, the first burst would clear PROFILE_RANGE and write
    // NPIX, NLINE and LINE_SELECT, and the second would have its STOP
    // answered OK at CONTROL.
    wrap_burst(1'b1, 32'h0003_FFFE, 10, 32'h0000_0123, RESP_ADDRESS, 0);
    wrap_burst(1'b1, 32'h0001_FFFF, 5, CONTROL_STOP, RESP_ADDRESS, 0);
    wrap_burst(1'b0, 32'h0001_FFFE, 6, 32'h0, RESP_ADDRESS, 0);
    wrap_burst(1'b1, 32'hFFFF_FFFE, 8, 32'h0000_0337, RESP_ADDRESS, 0);
    wrap_burst(1'b0, 32'hFFFF_FFFE, 4, 32'h0, RESP_ADDRESS, 0);

    // Address bits 31 to 16 clear
    // 0xFFFE and 0xFFFF hold no register, so every access of these two
    // bursts fails as well. The read from 0x003B gives two OK accesses ahead
    // of two ADDRESS accesses in one status word.
    wrap_burst(1'b1, 32'h0000_FFFE, 4, 32'h0000_0123, RESP_ADDRESS, 0);
    wrap_burst(1'b0, 32'h0000_FFFE, 4, 32'h0, RESP_ADDRESS, 0);
    wrap_burst(1'b0, 32'h0000_003B, 4, 32'h0, RESP_ADDRESS, 2);
    if (burst_words[0] !== 32'h0000_0001 || burst_words[1] !== 32'h0003_0003)
        fail($sformatf("REG_READ of 4 at 0000003B: SDRAM_STATUS %08h and SDRAM_PHASE %08h, expected %s",
                       burst_words[0], burst_words[1], "00000001 and 00030003"));

    // Registers after the bursts
    // No line runs and no side realigns between the sweeps, so no register
    // is left out. The counters, the measurements and ARRIVAL_x must read as
    // before, and a wrapped FIRE_LINE would move LINE_COUNT.
    wrap_sweep("after the bursts");
    for (int address = int'(REG_AXIAL) + 1; address < 256; address++)
        if (map_values[address] !== map_earlier[address])
            fail($sformatf("after the bursts register %04h reads %08h, before them %08h", address,
                           map_values[address], map_earlier[address]));
    if (usb.lines_received != lines_first)
        fail($sformatf("%0d LINE packets during the bursts", usb.lines_received - lines_first));
endtask

// ----------------------------------------------------------------------------
// RAW packet cut by a core reset
// ----------------------------------------------------------------------------
task automatic case_raw_cut_core();
    bit ok;
    int raw_first;
    int lines_first;
    int fill;
    int bad;
    longint deadline;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;
    // A response waits behind the zero fill of up to 49,152 words
    usb.response_timeout_us = 1500;
    raw_first = usb.raw_received;
    lines_first = usb.lines_received;
    write_reg(REG_RAW_CONTROL, 32'h1);
    plan_clear();
    plan_firing(0);
    write_reg(REG_LINE_SELECT, 0);
    usb.tx_stall_percent = 3;
    usb.stall_max_cycles = 200;
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);

    deadline = $time + 64'd3_000_000_000;
    while (!(usb.in_packet && usb.packet_header[31:24] == 8'h91 && usb.packet_index > 5000) && $time < deadline)
        #(1000);
    if ($time >= deadline) begin
        fail("no RAW packet in flight to cut with a core reset");
        return;
    end
    note($sformatf("core reset after %0d words of the RAW packet", usb.packet_index));
    pulse_reset("core", 2.0);
    usb.tx_stall_percent = 0;
    wait_idle(1000.0);

    // Zero fill after the words sent, then ERROR of count 2
    deadline = $time + 64'd2_000_000_000;
    while (usb.raw_received == raw_first && $time < deadline)
        wait_us(5.0);
    wait_us(20.0);
    if (usb.raw_received != raw_first + 1 || !usb.raw_cut[raw_first]) begin
        fail($sformatf("%0d RAW packets after the core reset, one cut packet with its ERROR expected",
                       usb.raw_received - raw_first));
    end else begin
        fill = usb.raw_fill[raw_first];
        note($sformatf("RAW packet cut after %0d payload words", fill));
        bad = 0;
        for (int i = 0; i < FIRING_WORDS; i++) begin
            logic [31:0] expected;
            expected = (i < fill - 1) ? firing_word(0, i) : 32'h0;
            if (usb.raw_sample_word(0, i) !== expected) begin
                if (bad < 4)
                    fail($sformatf("cut RAW word %0d is %08h, expected %08h", i + 1, usb.raw_sample_word(0, i),
                                   expected));
                bad++;
            end
        end
        if (bad > 4)
            fail($sformatf("%0d words of the cut RAW packet wrong", bad));
    end
    for (int index = lines_first; index < usb.lines_received; index++)
        if (!usb.line_cut[index])
            fail($sformatf("whole LINE packet %08h for the firing cut by the core reset", usb.line_header[index]));
    expect_line_errors_clear("after the cut RAW packet");

    // Raw dump and line again after the reset
    reload_basis();
    wait_aligned(1500.0);
    frame_expected = 0;
    live_frame_with_raw(1, data.npix, 4000.0, "raw dump after the cut");
    expect_line_errors_clear("after the case");
endtask

// ----------------------------------------------------------------------------
// Concurrent requests of the interface specification
// ----------------------------------------------------------------------------
// STOP near the end of a one-line frame, before, at and after the last pixel.
// The frame must end once, so the frame count of the next line rises by one.
// The bus edge that takes STOP and the handover of the last pixel are
// recorded, and the trials must fall on both sides of it.
longint stop_taken_at = -1;
longint last_pixel_at = -1;
int     stops_before_end = 0;
int     stops_after_end = 0;

// The register bus and pixel stream are internal nets, which a netlist does
// not keep, so the probes are built with the RTL only.
`ifdef TB_FORCE_RESETS
always @(posedge dut.clk_core) begin
    if (dut.reg_clk_enable === 1'b1 && dut.reg_valid === 1'b1 && dut.reg_ready === 1'b1 &&
        dut.reg_write === 1'b1 && dut.reg_addr === REG_CONTROL && dut.reg_wdata === CONTROL_STOP)
        stop_taken_at = $time;
    if (dut.pix_valid === 1'b1 && dut.pix_ready === 1'b1 && dut.pix_last === 1'b1)
        last_pixel_at = $time;
end
`endif

task automatic stop_at_frame_end(input real lead_us, input real period_us, input string what);
    bit ok;
    int first;
    longint started;
    logic [31:0] status;

    first = usb.lines_received;
    plan_clear();
    plan_firing(0);
    started = $time;
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    while (real'($time - started) / 1.0e6 < period_us - lead_us)
        #(1000);
    write_reg(REG_CONTROL, CONTROL_STOP);
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    read_reg(REG_STATUS, status);
    note($sformatf("%s: STOP taken %0d ns from the last pixel, STATUS %08h", what,
                   (stop_taken_at - last_pixel_at) / 1000, status));
    if (stop_taken_at < last_pixel_at)
        stops_before_end++;
    else
        stops_after_end++;
    if (status[STATUS_FRAME_ACTIVE] || status[STATUS_BUSY])
        fail($sformatf("%s: STATUS %08h after the frame", what, status));
    if (!ok || usb.lines_received != first + 1)
        fail($sformatf("%s: %0d line packets for a frame of one line", what, usb.lines_received - first));
    else
        check_line(first, 0, data.npix);
    frame_expected++;
endtask

task automatic case_concurrent_requests();
    bit ok;
    int first;
    longint reads;
    longint started;
    real period_us;
    logic [31:0] value;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    // Period of a one-line frame as the host sees it
    write_reg(REG_NLINE, 1);
    first = usb.lines_received;
    plan_clear();
    plan_firing(0);
    started = $time;
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok) begin
        fail("no line packet for the one-line frame");
        return;
    end
    check_line(first, 0, data.npix);
    frame_expected++;
    period_us = real'(usb.line_time[first] - started) / 1.0e6;
    note($sformatf("one-line frame reaches the host %0.2f us after RUN_FRAME", period_us));

    // STOP and the end of a frame together
    stop_at_frame_end(2.0, period_us, "STOP 2 us early");
    stop_at_frame_end(0.5, period_us, "STOP 0.5 us early");
    stop_at_frame_end(0.4, period_us, "STOP 0.4 us early");
    stop_at_frame_end(0.3, period_us, "STOP 0.3 us early");
    stop_at_frame_end(0.2, period_us, "STOP 0.2 us early");
    stop_at_frame_end(0.1, period_us, "STOP 0.1 us early");
    stop_at_frame_end(-1.0, period_us, "STOP 1 us late");
    if (stops_before_end == 0 || stops_after_end == 0)
        fail($sformatf("%0d STOPs before the last pixel and %0d after, the trials missed the end of the frame",
                       stops_before_end, stops_after_end));
    plan_clear();
    plan_firing(1);
    first = usb.lines_received;
    write_reg(REG_LINE_SELECT, 1);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok)
        fail("no line packet after the STOP trials");
    else
        check_line(first, 1, data.npix);
    expect_line_errors_clear("after the STOP trials");

    // SDRAM_SPLIT write while trace is armed
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1000, 1);
    trace_arm();
    write_reg(REG_SDRAM_SPLIT, 40, RESP_REFUSED);
    expect_reg(REG_SDRAM_SPLIT, 32'h7F, SPLIT_RESET, "SDRAM_SPLIT after a write while armed");
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h5, 32'h4, 1000.0, "record after the refused split", value);

    // Core reset during a replay line
    load_slot(0, 0);
    first = usb.lines_received;
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE);
    started = $time;
    do
        read_reg(REG_SDRAM_STATUS, value);
    while (!value[1] && $time - started < 64'd500_000_000);
    if (!value[1]) begin
        fail($sformatf("REPLAY_ACTIVE never set, SDRAM_STATUS %08h", value));
        return;
    end
    wait_us(100.0);
    pulse_reset("core", 2.0);
    read_after_reset(REG_SDRAM_STATUS, value);
    if (value[1])
        fail($sformatf("SDRAM_STATUS reads %08h after the core reset, REPLAY_ACTIVE clear expected", value));
    expect_reg(REG_STATUS, 32'h61, 32'h0, "idle after a core reset during a replay line");
    reads = sdram_idle.reads;
    wait_us(50.0);
    if (sdram_idle.reads - reads > 64)
        fail($sformatf("%0d SDRAM reads in the 50 us after the core reset, the replay reads should stop",
                       sdram_idle.reads - reads));
    wait_us(400.0);
    if (usb.lines_received != first)
        fail("a LINE packet left for the replay line cut by the core reset");
    expect_line_errors_clear("after the core reset during a replay line");

    // Replay again from the same slot
    reload_basis();
    frame_expected = 0;
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE);
    usb.wait_lines(first + 1, 64'd4_000_000_000, ok);
    wait_idle(500.0);
    if (!ok)
        fail("no line packet for the replay after the core reset");
    else
        check_line(first, 0, data.npix);
    expect_line_errors_clear("after the case");
endtask

// ----------------------------------------------------------------------------
// PLL unlock
// ----------------------------------------------------------------------------
// The lock output of the PLL model is held low for 1 us in mid-frame, which
// stops its clocks as a real loss of lock would. Every domain must reset and
// come back, and the host rebuilds the state from the reset values.
`ifdef TB_FORCE_RESETS
int pll_domain_resets = 0;

task automatic watch_domain_resets(input longint duration_ps);
    bit seen [7];
    for (int i = 0; i < 7; i++)
        seen[i] = 1'b0;
    fork
        begin
            fork
                begin @(negedge dut.rst_core_n);   seen[0] = 1'b1; end
                begin @(negedge dut.rst_ctrl_n);   seen[1] = 1'b1; end
                begin @(negedge dut.rst_sample_n); seen[2] = 1'b1; end
                begin @(negedge dut.rst_sdram_n);  seen[3] = 1'b1; end
                begin @(negedge dut.rst_lane_l_n); seen[4] = 1'b1; end
                begin @(negedge dut.rst_lane_r_n); seen[5] = 1'b1; end
                begin @(negedge dut.rst_host_n);   seen[6] = 1'b1; end
            join_none
            #(duration_ps);
            disable fork;
        end
    join
    pll_domain_resets = 0;
    for (int i = 0; i < 7; i++)
        pll_domain_resets += int'(seen[i]);
    if (!seen[0] || !seen[1] || !seen[2] || !seen[3] || !seen[4] || !seen[5] || !seen[6])
        fail($sformatf("PLL unlock reset core %0d ctrl %0d sample %0d sdram %0d lane_l %0d lane_r %0d host %0d",
                       seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6]));
endtask
`endif

task automatic case_pll_unlock();
`ifdef TB_FORCE_RESETS
    bit ok;
    int first;
    longint deadline;
    logic [31:0] value;
    int code;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;
    write_reg(REG_NLINE, data.nline);
    write_reg(REG_WINDOW, 32'h0002_0760);
    wait_aligned(1500.0);
    first = usb.lines_received;
    plan_clear();
    for (int line = 0; line < data.nline; line++)
        plan_firing(line);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    wait (adc_l.fire_count > 0);
    wait_us(60.0);

    // Lock lost for 1 us
    fork
        watch_domain_resets(64'd5_000_000);
        drop_lock(1.0);
    join
    usb.discard_partial_packet();
    if (usb_reset_n !== 1'b1)
        fail("usb_reset_n left high by a PLL unlock");

    // Every domain back, registers at their reset values
    deadline = $time + 64'd100_000_000;
    do begin
        wait_us(2.0);
        usb.flush_link();
        read_reg_code(REG_ID, value, code);
    end while (code != RESP_OK && $time < deadline);
    if (code != RESP_OK || value != 32'h4D56_4246) begin
        fail($sformatf("ID after the PLL unlock reads %08h (%s)", value, status_name(code)));
        return;
    end
    expect_reg(REG_WINDOW, 32'hFF_FFFF, WINDOW_RESET, "WINDOW after the PLL unlock");
    expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX after the PLL unlock");
    expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, 0, "LINE_COUNT after the PLL unlock");
    read_settled(REG_STATUS, value, code);
    if (value[STATUS_BUSY] || value[STATUS_FRAME_ACTIVE])
        fail($sformatf("STATUS %08h after the PLL unlock, the frame should have ended", value));
    note($sformatf("after the PLL unlock: %0d domain resets seen, %0d of %0d lines had arrived", pll_domain_resets,
                   usb.lines_received - first, data.nline));
    wait_sdram_ready(400.0);
    wait_aligned(1500.0);
    expect_no_errors("after the PLL unlock");

    // Tables loaded again and a whole frame
    load_tables(data.npix);
    frame_expected = 0;
    run_frame_and_check(data.nline, data.npix, 2000.0 * data.nline, 1'b0);
    expect_no_errors("after the frame");
`else
    fail("the PLL lock force is built only with TB_FORCE_RESETS");
`endif
endtask

// ----------------------------------------------------------------------------
// Fire to trigger latency and trigger width
// ----------------------------------------------------------------------------
// The CONTROL write is timed from the enabled edge of the register bus that
// takes it. Both triggers must rise together on a falling edge of the sample
// clock, 1.85 to 2.0 us after that edge, and stay high for one sample period.
longint control_taken_at = -1;
longint sample_clock_fell_at = -1;

always @(negedge fe_l_sclk)
    sample_clock_fell_at = $time;

`ifdef TB_FORCE_RESETS
always @(posedge dut.clk_core)
    if (dut.reg_clk_enable === 1'b1 && dut.reg_valid === 1'b1 && dut.reg_ready === 1'b1 &&
        dut.reg_write === 1'b1 && dut.reg_addr === REG_CONTROL && dut.reg_wdata === CONTROL_FIRE_LINE)
        control_taken_at = $time;
`endif

task automatic fire_latency_trial(input int delay_ps, input string what);
    bit ok;
    int first;
    longint taken;
    longint rise_l;
    longint rise_r;
    longint fall_l;
    longint fall_r;
    longint sclk_fall;
    real latency_us;

    wait_aligned(1500.0);
    first = usb.lines_received;
    plan_clear();
    plan_firing(0);
    #(delay_ps);
    control_taken_at = -1;
    fork
        write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
        begin
            fork
                begin @(posedge fe_l_tx_sync); rise_l = $time; @(negedge fe_l_tx_sync); fall_l = $time; end
                begin @(posedge fe_r_tx_sync); rise_r = $time; @(negedge fe_r_tx_sync); fall_r = $time; end
                begin
                    @(posedge fe_l_tx_sync);
                    #(1);
                    sclk_fall = sample_clock_fell_at;
                end
            join
        end
    join
    taken = control_taken_at;
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok)
        fail({what, ": no line packet"});
    else
        check_line(first, 0, data.npix);
    if (taken < 0) begin
        fail({what, ": the CONTROL write was not seen on the register bus"});
        return;
    end
    latency_us = real'(rise_l - taken) / 1.0e6;
    note($sformatf("%s: tx_sync %0.3f us after the taking edge, high %0d ps left and %0d ps right, %s", what,
                   latency_us, fall_l - rise_l, fall_r - rise_r,
                   $sformatf("right rise %0d ps after left", rise_r - rise_l)));
    if (latency_us < 1.85 || latency_us > 2.0)
        fail($sformatf("%s: tx_sync rose %0.3f us after the CONTROL write, 1.85 to 2.0 us expected", what,
                       latency_us));
    if (rise_r != rise_l)
        fail($sformatf("%s: right tx_sync rose %0d ps after the left", what, rise_r - rise_l));
    if (fall_l - rise_l != SAMPLE_PS || fall_r - rise_r != SAMPLE_PS)
        fail($sformatf("%s: tx_sync high for %0d and %0d ps, one sample period of %0d ps expected", what,
                       fall_l - rise_l, fall_r - rise_r, SAMPLE_PS));
    if (rise_l - sclk_fall > 1000)
        fail($sformatf("%s: tx_sync rose %0d ps after the last fall of fe_l_sclk, not on a falling edge", what,
                       rise_l - sclk_fall));
endtask

task automatic case_fire_latency();
    bit ok;

    prepare("short_frame_stalls", -1, ok);
    if (!ok)
        return;
    write_reg(REG_LINE_SELECT, 0);
    for (int trial = 0; trial < 6; trial++)
        fire_latency_trial(int'($urandom % 60_000), $sformatf("fire %0d", trial));
    expect_no_errors("after the fires");
endtask
