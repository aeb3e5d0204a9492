// ============================================================================
// tb_tasks.svh
// Register access, case loading and checks shared by the cases
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------
localparam logic [15:0] REG_ID               = 16'h0000;
localparam logic [15:0] REG_VERSION          = 16'h0001;
localparam logic [15:0] REG_CONTROL          = 16'h0002;
localparam logic [15:0] REG_STATUS           = 16'h0003;
localparam logic [15:0] REG_ERROR            = 16'h0004;
localparam logic [15:0] REG_NPIX             = 16'h0005;
localparam logic [15:0] REG_NLINE            = 16'h0006;
localparam logic [15:0] REG_LINE_SELECT      = 16'h0007;
localparam logic [15:0] REG_DLOAD            = 16'h0008;
localparam logic [15:0] REG_CAPTURE_DELAY    = 16'h0009;
localparam logic [15:0] REG_DROP_COUNT       = 16'h000A;
localparam logic [15:0] REG_LINE_COUNT       = 16'h000B;
localparam logic [15:0] REG_AXIAL            = 16'h000C;
localparam logic [15:0] REG_WINDOW           = 16'h0010;
localparam logic [15:0] REG_ARRIVAL_L        = 16'h0011;
localparam logic [15:0] REG_ARRIVAL_R        = 16'h0012;
localparam logic [15:0] REG_CYCLES_PER_PIXEL = 16'h0013;
localparam logic [15:0] REG_LINE_CYCLES      = 16'h0014;
localparam logic [15:0] REG_SPI_CONTROL      = 16'h0020;
localparam logic [15:0] REG_SPI_DATA         = 16'h0021;
localparam logic [15:0] REG_FE_RESET         = 16'h0022;
localparam logic [15:0] TABLE_BASIS          = 16'h1000;
localparam logic [15:0] TABLE_COEF           = 16'h1100;
localparam logic [15:0] TABLE_PROFILE        = 16'h4000;

localparam logic [31:0] CONTROL_FIRE_LINE    = 32'h1;
localparam logic [31:0] CONTROL_RUN_FRAME    = 32'h2;
localparam logic [31:0] CONTROL_STOP         = 32'h4;
localparam logic [31:0] CONTROL_REPLAY_LINE  = 32'h8;

localparam int STATUS_BUSY         = 0;
localparam int STATUS_ALIGNED_L    = 1;
localparam int STATUS_ALIGNED_R    = 2;
localparam int STATUS_FAILED_L     = 3;
localparam int STATUS_FAILED_R     = 4;
localparam int STATUS_SRAM_OWNED   = 5;
localparam int STATUS_FRAME_ACTIVE = 6;

localparam int ERROR_PROFILE_RANGE    = 0;
localparam int ERROR_READY_TIMEOUT    = 1;
localparam int ERROR_LINE_DROPPED     = 2;
localparam int ERROR_GUARD_L          = 3;
localparam int ERROR_GUARD_R          = 4;
localparam int ERROR_SOLVE_ZERO_PIVOT = 5;
localparam int ERROR_FIRE_WHILE_BUSY  = 6;
localparam int ERROR_BASIS_WHILE_BUSY = 7;

localparam int RESP_OK      = 0;
localparam int RESP_ADDRESS = 1;
localparam int RESP_REFUSED = 2;
localparam int RESP_BUSY    = 3;

localparam logic [31:0] VERSION_RELEASE = 32'h0002_0000;

localparam int  SAMPLE_PS   = 25000;
localparam real BIT_PS      = 25000.0 / 12.0;

// ----------------------------------------------------------------------------
// Case bookkeeping
// ----------------------------------------------------------------------------
string  case_name = "";
string  plant = "";
int     errors = 0;
bit     finished = 1'b0;
string  not_built_reason = "";
int     frame_expected = 0;
int     lines_checked = 0;

task automatic fail(input string message);
    errors++;
    $display("%0t tb: ERROR %s", $time, message);
endtask

// A case whose function is not in this release reports itself as not built
task automatic not_built(input string reason);
    not_built_reason = reason;
    $display("%0t tb: not built: %s", $time, reason);
endtask

task automatic note(input string message);
    $display("%0t tb: %s", $time, message);
endtask

task automatic wait_us(input real us);
    #(longint'(us * 1_000_000.0));
endtask

task automatic finish_case();
    int total;
    if (finished)
        return;
    finished = 1'b1;
    sdram.report("sdram_model");
    total = errors + adc_l.error_count + adc_r.error_count + usb.error_count
          + spi_l.error_count + spi_r.error_count + sdram.error_count + sdram_idle.error_count;
`ifdef TB_PROBES
    if (tb_probes::pll_edges_checked == 0) begin
        $display("tb: ERROR no PLL output edge reached the ratio probes");
        total++;
    end else
        $display("tb: %0d PLL output edges checked against the VCO grid, %0d off it",
                 tb_probes::pll_edges_checked, tb_probes::pll_ratio_errors);
    total += tb_probes::pll_ratio_errors;
    if (tb_probes::replay_starts > 0)
        $display("tb: %0d replay starts checked, first word %0d cycles after a start at the earliest",
                 tb_probes::replay_starts, tb_probes::replay_first_word_cycles);
    total += tb_probes::replay_start_errors;
    if (tb_probes::pll_phase_steps > 0 || tb_probes::pll_phase_errors > 0)
        $display("tb: %0d PLL phase steps, %0d pin rule errors", tb_probes::pll_phase_steps,
                 tb_probes::pll_phase_errors);
    total += tb_probes::pll_phase_errors;
    $display("tb: %0d core cycles with the walk ended, %0d of them off the phase that the PLL holds",
             tb_probes::pll_held_checks, tb_probes::pll_held_errors);
    total += tb_probes::pll_held_errors;
`endif
    if (adc_l.unplanned_firings + adc_r.unplanned_firings > 0)
        $display("tb: note %0d left and %0d right firings carried background data only",
                 adc_l.unplanned_firings, adc_r.unplanned_firings);
    $display("tb: %0d lines checked, %0d testbench errors, %0d model errors", lines_checked, errors, total - errors);
    if (not_built_reason != "")
        $display("TB RESULT: NOT BUILT %s (%s)", case_name, not_built_reason);
    else if (total == 0)
        $display("TB RESULT: PASS %s", case_name);
    else
        $display("TB RESULT: FAIL %s (%0d errors)", case_name, total);
    $finish;
endtask

// Both CLKDIVF start phases must have been met over the resets of a case
task automatic report_clkdiv_phases();
`ifdef TB_PROBES
    int releases;
    note($sformatf("CLKDIVF releases seen with start phase 0: %0d, phase 1: %0d",
                   tb_probes::clkdiv_phase_seen[0], tb_probes::clkdiv_phase_seen[1]));
    // With a random phase at each release, eight releases meet both phases
    // unless the draw is off by a chance of 1 in 128.
    releases = tb_probes::clkdiv_phase_seen[0] + tb_probes::clkdiv_phase_seen[1];
    if ($test$plusargs("clkdiv_phase=2") && releases < 8)
        fail($sformatf("only %0d CLKDIVF releases in the case, too few to vary its phase", releases));
    if ($test$plusargs("clkdiv_phase=2") && releases >= 8 &&
        (tb_probes::clkdiv_phase_seen[0] == 0 || tb_probes::clkdiv_phase_seen[1] == 0))
        fail("only one CLKDIVF start phase was met");
    if ($test$plusargs("clkdiv_phase=0") && (tb_probes::clkdiv_phase_seen[1] != 0 || releases == 0))
        fail("CLKDIVF start phase 0 not held in a run fixed at phase 0");
    if ($test$plusargs("clkdiv_phase=1") && (tb_probes::clkdiv_phase_seen[0] != 0 || releases == 0))
        fail("CLKDIVF start phase 1 not held in a run fixed at phase 1");
`else
    fail("CLKDIVF phase probe not compiled in");
`endif
endtask

// ----------------------------------------------------------------------------
// Register access
// ----------------------------------------------------------------------------
function automatic string status_name(input int code);
    case (code)
        RESP_OK:      return "OK";
        RESP_ADDRESS: return "ADDRESS";
        RESP_REFUSED: return "REFUSED";
        RESP_BUSY:    return "BUSY";
        default:      return "none";
    endcase
endfunction

// ----------------------------------------------------------------------------
// Access engine
// ----------------------------------------------------------------------------
// Every register access of the cases runs in this one process. Calling the
// host model's tasks from each case directly would inline them at every call
// site, which makes the Verilator build take tens of minutes.
localparam int ACCESS_WRITE       = 0;
localparam int ACCESS_READ        = 1;
localparam int ACCESS_WRITE_BLOCK = 2;
localparam int ACCESS_SDRAM_WRITE = 3;
localparam int ACCESS_SDRAM_READ  = 4;

bit          access_busy = 1'b0;
bit          access_request = 1'b0;
int          access_kind = 0;
logic [15:0] access_address = 16'h0;
logic [31:0] access_value = 32'h0;
int          access_count = 0;
int          access_expected = 0;
logic [31:0] access_status = 32'h0;
logic [31:0] access_result = 32'h0;

// A status of all ones stands for no response, code -1
initial forever begin
    int code;

    wait (access_request);
    case (access_kind)
        ACCESS_WRITE:       usb.reg_write(access_address, access_value, access_status);
        ACCESS_READ:        usb.reg_read(access_address, access_result, access_status);
        ACCESS_SDRAM_WRITE: usb.sdram_transfer(1'b1, access_value, access_count, access_status);
        ACCESS_SDRAM_READ:  usb.sdram_transfer(1'b0, access_value, access_count, access_status);
        default:            usb.reg_write_block(access_address, access_count, access_status);
    endcase
    code = (access_status === 32'hFFFF_FFFF) ? -1 : int'(access_status[1:0]);
    if (access_expected >= 0 && access_kind == ACCESS_WRITE && code != access_expected)
        fail($sformatf("write %04h <= %08h returned %s, expected %s", access_address, access_value,
                       status_name(code), status_name(access_expected)));
    if (access_expected >= 0 && access_kind == ACCESS_READ && code != access_expected)
        fail($sformatf("read %04h returned %s, expected %s", access_address, status_name(code),
                       status_name(access_expected)));
    access_request = 1'b0;
end

task automatic access(input int kind, input logic [15:0] address, input logic [31:0] value, input int count,
                      input int expected, output logic [31:0] status, output logic [31:0] result);
    wait (!access_busy);
    access_busy = 1'b1;
    access_kind = kind;
    access_address = address;
    access_value = value;
    access_count = count;
    access_expected = expected;
    access_request = 1'b1;
    wait (!access_request);
    status = access_status;
    result = access_result;
    access_busy = 1'b0;
endtask

task automatic write_reg_code(input logic [15:0] address, input logic [31:0] value, output int code);
    logic [31:0] status;
    logic [31:0] result;
    access(ACCESS_WRITE, address, value, 1, -1, status, result);
    code = (status === 32'hFFFF_FFFF) ? -1 : int'(status[1:0]);
endtask

task automatic write_reg(input logic [15:0] address, input logic [31:0] value, input int expected = RESP_OK);
    logic [31:0] status;
    logic [31:0] result;
    access(ACCESS_WRITE, address, value, 1, expected, status, result);
endtask

task automatic read_reg_code(input logic [15:0] address, output logic [31:0] value, output int code);
    logic [31:0] status;
    access(ACCESS_READ, address, 32'h0, 1, -1, status, value);
    code = (status === 32'hFFFF_FFFF) ? -1 : int'(status[1:0]);
endtask

task automatic read_reg(input logic [15:0] address, output logic [31:0] value, input int expected = RESP_OK);
    logic [31:0] status;
    access(ACCESS_READ, address, 32'h0, 1, expected, status, value);
endtask

task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h",
                       what, address, value, expected, mask));
endtask

task automatic write_block(input logic [15:0] address, input int count, input string what);
    logic [31:0] status;
    logic [31:0] result;
    access(ACCESS_WRITE_BLOCK, address, 32'h0, count, -1, status, result);
    if (status === 32'hFFFF_FFFF || status[1:0] != 2'd0 || int'(status[15:8]) != count)
        fail($sformatf("%s: block write of %0d words at %04h returned status %08h", what, count, address, status));
endtask

task automatic clear_errors();
    write_reg(REG_ERROR, 32'hFF);
endtask

// ----------------------------------------------------------------------------
// Bring-up
// ----------------------------------------------------------------------------
task automatic bring_up();
    logic [31:0] value;
    logic [31:0] status;

    wait (usb_reset_n === 1'b1);
    wait_us(2.0);
    spi_l.armed = 1'b1;
    spi_r.armed = 1'b1;
    sdram_idle.armed = 1'b1;

    usb.nop(status);
    if (status[1:0] != 2'd0)
        fail($sformatf("NOP status %08h", status));
    read_reg(REG_ID, value);
    if (value !== 32'h4D56_4246)
        fail($sformatf("ID reads %08h", value));
    read_reg(REG_VERSION, value);
    if (value !== VERSION_RELEASE)
        fail($sformatf("VERSION reads %08h, release 2.0 reads %08h", value, VERSION_RELEASE));
endtask

// Polls STATUS until (STATUS & mask) == value, returns the last STATUS
task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                           output logic [31:0] status, output bit ok);
    longint deadline;
    deadline = $time + longint'(timeout_us * 1_000_000.0);
    ok = 1'b0;
    do begin
        read_reg(REG_STATUS, status);
        ok = ((status & mask) == value);
        if (!ok)
            wait_us(2.0);
    end while (!ok && $time < deadline);
endtask

task automatic wait_aligned(input real timeout_us);
    logic [31:0] status;
    bit ok;
    wait_status(32'h1E, 32'h06, timeout_us, status, ok);
    if (!ok)
        fail($sformatf("sides not aligned after %0.0f us, STATUS %08h", timeout_us, status));
endtask

task automatic wait_idle(input real timeout_us);
    logic [31:0] status;
    bit ok;
    wait_status(32'h1, 32'h0, timeout_us, status, ok);
    if (!ok)
        fail($sformatf("still busy after %0.0f us, STATUS %08h", timeout_us, status));
endtask

// ----------------------------------------------------------------------------
// Case data
// ----------------------------------------------------------------------------
// A case that cannot find its data fails and says why. The ADC models take
// the samples of every line of the folder.
task automatic load_folder(input string path, output bit ok);
    data.load(path, ok);
    if (!ok) begin
        fail({"case data not available: ", data.problem});
        return;
    end
    note($sformatf("case data %s: %0d lines of %0d pixels, dload %0d, axial %s", path, data.nline, data.npix,
                   data.dload, data.axial_text));

    for (int line = 0; line < data.nline; line++)
        for (int lane = 0; lane < 16; lane++)
            for (int n = 0; n < 3072; n++) begin
                adc_l.line_samples[(line * 16 + lane) * 3072 + n] = data.sample(line, lane, n);
                adc_r.line_samples[(line * 16 + lane) * 3072 + n] = data.sample(line, 16 + lane, n);
            end
endtask

task automatic load_case(input string name, output bit ok);
    string path;
    path = {"tests/cases/", name};
    void'($value$plusargs("case_dir=%s", path));
    load_folder(path, ok);
    if (!ok)
        return;

    // Planted fault: one expected pixel flipped, which the checks must catch
    if (plant == "pixel") begin
        data.pixels[0] = data.pixels[0] ^ 32'h1;
        note("planted fault: expected pixel 0 of line 0 flipped");
    end
    if (plant == "skew") begin
        adc_l.skew_lane = 5;
        note("planted fault: left lane 5 sent one sample late");
    end
endtask

task automatic load_tables(input int npix);
    for (int k = 0; k < 64; k++)
        usb.block_data[k] = data.basis[k];
    write_block(TABLE_BASIS, 64, "BASIS");

    for (int k = 0; k < 128; k++)
        usb.block_data[k] = data.coef[k];
    write_block(TABLE_COEF, 128, "COEF");

    for (int h = 0; h < 16; h++)
        for (int p = 0; p < npix; p += 200) begin
            int count;
            count = (npix - p < 200) ? npix - p : 200;
            for (int i = 0; i < count; i++)
                usb.block_data[i] = data.profile_word(h, p + i);
            write_block(TABLE_PROFILE + 16'(1024 * h + p), count, "PROFILE");
        end

    write_reg(REG_DLOAD, data.dload);
    write_reg(REG_NPIX, npix);
    usb.expected_npix = npix;
endtask

// Firing f of both sides carries the samples of the given line
task automatic plan_firing(input int line);
    if (adc_l.fire_plan_length < adc_l.fire_count)
        adc_l.fire_plan_length = adc_l.fire_count;
    if (adc_r.fire_plan_length < adc_r.fire_count)
        adc_r.fire_plan_length = adc_r.fire_count;
    adc_l.fire_plan[adc_l.fire_plan_length] = line;
    adc_l.fire_plan_length++;
    adc_r.fire_plan[adc_r.fire_plan_length] = line;
    adc_r.fire_plan_length++;
endtask

// Discards planned firings that did not happen
task automatic plan_clear();
    adc_l.fire_plan_length = adc_l.fire_count;
    adc_r.fire_plan_length = adc_r.fire_count;
endtask

// Line tracking
// ----------------------------------------------------------------------------
// Where the number of drops cannot be foreseen, each firing is given the line
// that STATUS reports at its trigger. The capture delay must leave time for
// that read before the first stored sample leaves the ADC.
bit track_lines = 1'b0;
int tracked_firings = 0;

initial forever begin
    logic [31:0] status;
    int firing;
    int line;
    int code;

    wait (track_lines && adc_l.fire_count > tracked_firings);
    firing = tracked_firings;
    tracked_firings++;

    // STATUS reads BUSY while the core domain is in reset
    read_reg_code(REG_STATUS, status, code);
    while (code == RESP_BUSY) begin
        wait_us(1.0);
        read_reg_code(REG_STATUS, status, code);
    end
    line = int'(status[15:8]);
    if (firing < adc_l.fire_count)
        adc_l.fire_line[firing] = line;
    if (firing < adc_r.fire_count)
        adc_r.fire_line[firing] = line;
    adc_l.fire_plan[firing] = line;
    adc_r.fire_plan[firing] = line;
    note($sformatf("firing %0d carries line %0d", firing, line));
end

// With +status_trace every change of STATUS is printed, polled every 2 us
initial begin
    logic [31:0] status;
    logic [31:0] last;
    int code;

    last = 32'hFFFF_FFFF;
    if ($test$plusargs("status_trace")) begin
        wait (usb_reset_n === 1'b1);
        forever begin
            wait_us(2.0);
            read_reg_code(REG_STATUS, status, code);
            if (code == RESP_OK && status != last)
                note($sformatf("STATUS %08h", status));
            if (code == RESP_OK)
                last = status;
        end
    end
end

task automatic start_line_tracking();
    plan_clear();
    tracked_firings = adc_l.fire_count;
    for (int f = adc_l.fire_count; f < adc_l.fire_count + 32; f++)
        plan_firing(0);
    set_capture_delay(2000);
    track_lines = 1'b1;
endtask

task automatic set_capture_delay(input int delay);
    write_reg(REG_CAPTURE_DELAY, delay);
    adc_l.capture_delay = delay;
    adc_r.capture_delay = delay;
endtask

// ----------------------------------------------------------------------------
// Pixel handover
// ----------------------------------------------------------------------------
// Pixels of the line in progress handed to the host shell, and the count
// when the register bus last took a write. The response to a write made in
// mid-line leaves only after the LINE packet that is being sent, so the
// count at the bus tells where in the line the write was taken. The pixel
// port and the register bus are internal nets, which a netlist does not keep,
// so the probe is built with the RTL only.
int          pixels_handed = 0;
int          pixels_at_write = -1;
logic [15:0] write_address_taken = 16'h0;
logic [31:0] write_data_taken = 32'h0;
int          write_pixels [$];

`ifdef TB_FORCE_RESETS
always @(posedge dut.clk_core) begin
    if (dut.pix_valid === 1'b1 && dut.pix_ready === 1'b1) begin
        pixels_handed = (dut.pix_first === 1'b1) ? 1 : pixels_handed + 1;
        if ($test$plusargs("pixel_trace"))
            note($sformatf("pixel %0d handed over", pixels_handed));
    end
    if (dut.reg_clk_enable === 1'b1 && dut.reg_valid === 1'b1 && dut.reg_ready === 1'b1 &&
        dut.reg_write === 1'b1) begin
        pixels_at_write = pixels_handed;
        write_pixels.push_back(pixels_handed);
        write_address_taken = dut.reg_addr;
        write_data_taken = dut.reg_wdata;
    end
end
`endif

// The last write taken on the register bus must be the given one, taken with
// first to last pixels of the line handed over
task automatic expect_write_taken(input logic [15:0] address, input logic [31:0] value, input int first,
                                  input int last, input string what);
`ifdef TB_FORCE_RESETS
    if (write_address_taken !== address || write_data_taken !== value)
        fail($sformatf("%s: last write on the bus %04h <= %08h, expected %04h <= %08h", what, write_address_taken,
                       write_data_taken, address, value));
    else if (pixels_at_write < first || pixels_at_write > last)
        fail($sformatf("%s: taken with %0d pixels handed over, expected %0d to %0d", what, pixels_at_write, first,
                       last));
    else
        note($sformatf("%s: taken with %0d pixels handed over", what, pixels_at_write));
`else
    fail({what, ": the register bus probe is built only with TB_FORCE_RESETS"});
`endif
endtask

// Waits until the given number of pixels of a line has been handed over, and
// fails if the line ends first
task automatic wait_pixels_handed(input int count, input string what);
    longint deadline;
`ifdef TB_FORCE_RESETS
    pixels_handed = 0;
    deadline = $time + 64'd3_000_000_000;
    while (pixels_handed < count && $time < deadline)
        #(1000);
    if (pixels_handed < count)
        fail($sformatf("%s: %0d of %0d pixels handed over", what, pixels_handed, count));
`else
    fail({what, ": the pixel count is built only with TB_FORCE_RESETS"});
`endif
endtask

// ----------------------------------------------------------------------------
// AXIAL mode of the case lines
// ----------------------------------------------------------------------------
// The register keeps its value from line to line, so it is written only
// before a line that needs the other mode. A control-domain reset returns it
// to 0, and a case that makes one sets axial_register to 0 again.
int axial_register = 0;

task automatic set_axial(input int mode);
    write_reg(REG_AXIAL, mode);
    axial_register = mode;
endtask

task automatic axial_for_line(input int data_line);
    if (data.axial_mode(data_line) != axial_register)
        set_axial(data.axial_mode(data_line));
endtask

function automatic bit axial_uniform(input int nline);
    for (int line = 1; line < nline; line++)
        if (data.axial_mode(line) != data.axial_mode(0))
            return 1'b0;
    return 1'b1;
endfunction

// A frame runs on one mode, so the case lines it fires must agree
task automatic axial_for_frame(input int nline, input string what);
    if (!axial_uniform(nline))
        fail($sformatf("%s: the lines of the frame take different AXIAL modes (axial %s)", what, data.axial_text));
    axial_for_line(0);
endtask

// ----------------------------------------------------------------------------
// Pixel checks
// ----------------------------------------------------------------------------
// Compares received line packet index against line of the case data
// data_line names the case line whose samples the firing carried, where a
// frame repeats the lines of its case
task automatic check_line(input int index, input int line, input int npix, input int pixels_to_check = -1,
                          input int data_line = -1);
    logic [31:0] header;
    logic [31:0] word;
    logic [31:0] expected;
    int bad;
    int limit;

    if (index >= usb.lines_received) begin
        fail($sformatf("line packet %0d not received", index));
        return;
    end
    header = usb.line_header[index];
    if (int'(header[23:16]) != line)
        fail($sformatf("line packet %0d carries line %0d, expected %0d", index, header[23:16], line));
    if (int'(header[15:0]) != npix + 1)
        fail($sformatf("line packet %0d has count %0d for NPIX %0d", index, header[15:0], npix));
    word = usb.line_words[index][0];
    if (int'(word[31:16]) != frame_expected)
        fail($sformatf("line packet %0d carries frame %0d, expected %0d", index, word[31:16], frame_expected));
    if (usb.line_cut[index])
        fail($sformatf("line packet %0d was cut after %0d words", index, usb.cut_fill[index]));

    limit = (pixels_to_check < 0) ? npix : pixels_to_check;
    bad = 0;
    for (int p = 0; p < limit; p++) begin
        word = usb.line_words[index][p + 1];
        expected = data.pixel((data_line < 0) ? line : data_line, p);
        if ($test$plusargs("dump_pixels"))
            $display("tb: line %0d pixel %0d got %08h model %08h", line, p, word, expected);
        if (word !== expected) begin
            if (bad < 8)
                fail($sformatf("line %0d pixel %0d is %08h, model %08h", line, p, word, expected));
            bad++;
        end
    end
    if (bad > 8)
        fail($sformatf("line %0d: %0d of %0d pixels differ from the model", line, bad, limit));
    lines_checked++;
endtask

// ----------------------------------------------------------------------------
// Standard frame
// ----------------------------------------------------------------------------
// Brings the design up, loads the case and waits for both sides to align
task automatic prepare(input string name, input int npix, output bit ok);
    int delay;
    load_case(name, ok);
    if (!ok)
        return;
    bring_up();
    wait_aligned(1500.0);
    load_tables((npix > 0) ? npix : data.npix);
    if ($value$plusargs("capture_delay=%d", delay))
        set_capture_delay(delay);
    clear_errors();
endtask

// Some cases set an error bit by design (an all-zero firing meets a zero
// pivot), which the case list names with +error_bits.
task automatic expect_no_errors(input string what);
    logic [31:0] value;
    int expected;
    expected = 0;
    void'($value$plusargs("error_bits=%h", expected));
    read_reg(REG_ERROR, value);
    if (value[7:0] != 8'(expected))
        fail($sformatf("%s: ERROR reads %08h, expected %02h", what, value, expected));
    if (value[7:0] != 8'h0)
        write_reg(REG_ERROR, value);
endtask
