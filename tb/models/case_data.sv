// ============================================================================
// case_data.sv
// Test case folder reader for the top-level testbench
// ============================================================================

`timescale 1ps / 1ps

module case_data #(
    parameter int MAX_LINES = 8
) ();

    localparam int CHANNELS    = 32;
    localparam int SAMPLES     = 3072;
    localparam int MAX_PIXELS  = 1000;
    localparam int HALF        = 16;
    localparam int COEF_WORDS  = 128;
    localparam int BASIS_WORDS = 64;
    localparam int BUFFER      = MAX_LINES * CHANNELS * SAMPLES;

    // ------------------------------------------------------------------------
    // Case contents
    // ------------------------------------------------------------------------
    bit          loaded = 1'b0;
    string       folder = "";
    string       problem = "";
    int          nline = 0;
    int          npix = 0;
    int          dload = 32'h290;
    string       axial_text = "0";
    bit          axial [0:MAX_LINES-1];

    logic [31:0] profile [0:HALF*MAX_PIXELS-1];
    logic [31:0] coef    [0:COEF_WORDS-1];
    logic [31:0] basis   [0:BASIS_WORDS-1];
    logic [11:0] samples [0:BUFFER-1];
    logic [31:0] pixels  [0:MAX_LINES*MAX_PIXELS-1];

    logic [31:0] buffer  [0:BUFFER-1];
    int          buffer_words = 0;

    // ------------------------------------------------------------------------
    // Hex reader
    // ------------------------------------------------------------------------
    // One hex word per line, '#' starts a comment, as the model writes them.
    task automatic read_hex(input string path, output bit ok);
        int    fd;
        int    code;
        int    cut;
        bit    full;
        bit    done;
        string text;
        logic [31:0] value;

        ok = 1'b0;
        buffer_words = 0;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            problem = {"cannot open ", path};
            return;
        end
        full = 1'b0;
        done = 1'b0;
        while (!done && !$feof(fd)) begin
            text = "";
            code = $fgets(text, fd);
            if (code == 0)
                done = 1'b1;
            cut = text.len();
            for (int i = text.len() - 1; i >= 0; i--)
                if (text.substr(i, i) == "#")
                    cut = i;
            if (cut == 0)
                text = "";
            else if (cut < text.len())
                text = text.substr(0, cut - 1);
            if (!done && $sscanf(text, "%h", value) == 1) begin
                if (buffer_words >= BUFFER)
                    full = 1'b1;
                else
                    buffer[buffer_words] = value;
                buffer_words++;
            end
        end
        if (full) begin
            problem = {path, ": more words than the testbench holds"};
            $fclose(fd);
            return;
        end
        $fclose(fd);
        ok = 1'b1;
    endtask

    task automatic read_regs(input string path, output bit ok);
        int    fd;
        int    code;
        int    value;
        string text;
        string key;
        string number;

        ok = 1'b0;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            problem = {"cannot open ", path};
            return;
        end
        while ($fgets(text, fd) != 0) begin
            key = "";
            number = "";
            code = 0;
            if (text.len() > 0 && text.substr(0, 0) != "#")
                code = $sscanf(text, "%s %s", key, number);
            if (code == 2 && key == "axial")
                axial_text = number;
            value = -1;
            if (code == 2 && number.len() > 2 && (number.substr(0, 1) == "0x" || number.substr(0, 1) == "0X"))
                code = $sscanf(number.substr(2, number.len() - 1), "%h", value);
            else if (code == 2)
                code = $sscanf(number, "%d", value);
            if (code != 1)
                key = "";
            if (key == "npix")
                npix = value;
            else if (key == "nline")
                nline = value;
            else if (key == "dload")
                dload = value;
        end
        $fclose(fd);
        ok = 1'b1;
    endtask

    // One mode for every line, or a comma-separated mode per line
    task automatic read_axial(output bit ok);
        int count;
        int value;
        string item;

        ok = 1'b0;
        count = 0;
        item = "";
        for (int i = 0; i <= axial_text.len(); i++) begin
            if (i < axial_text.len() && axial_text.substr(i, i) != ",") begin
                item = {item, axial_text.substr(i, i)};
                continue;
            end
            if (item != "0" && item != "1") begin
                problem = $sformatf("%s/regs.txt: axial %s is not 0 or 1 for each line", folder, axial_text);
                return;
            end
            value = (item == "1") ? 1 : 0;
            if (count < MAX_LINES)
                axial[count] = value[0];
            count++;
            item = "";
        end
        if (count == 1)
            for (int line = 1; line < MAX_LINES; line++)
                axial[line] = axial[0];
        else if (count != nline) begin
            problem = $sformatf("%s/regs.txt: %0d axial modes for %0d lines", folder, count, nline);
            return;
        end
        ok = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Case loader
    // ------------------------------------------------------------------------
    task automatic load(input string path, output bit ok);
        int wide;
        ok = 1'b0;
        loaded = 1'b0;
        folder = path;
        problem = "";
        axial_text = "0";

        read_regs({path, "/regs.txt"}, ok);
        if (!ok)
            return;
        ok = 1'b0;
        if (npix < 1 || npix > MAX_PIXELS || nline < 1 || nline > MAX_LINES) begin
            problem = $sformatf("%s: npix %0d nline %0d outside what the testbench holds", path, npix, nline);
            return;
        end
        read_axial(ok);
        if (!ok)
            return;

        read_hex({path, "/profile.hex"}, ok);
        expect_words(ok, "profile.hex", HALF * MAX_PIXELS);
        if (!ok)
            return;
        for (int i = 0; i < HALF * MAX_PIXELS; i++)
            profile[i] = buffer[i];

        read_hex({path, "/coef.hex"}, ok);
        expect_words(ok, "coef.hex", COEF_WORDS);
        if (!ok)
            return;
        for (int i = 0; i < COEF_WORDS; i++)
            coef[i] = buffer[i];

        read_hex({path, "/basis.hex"}, ok);
        expect_words(ok, "basis.hex", BASIS_WORDS);
        if (!ok)
            return;
        for (int i = 0; i < BASIS_WORDS; i++)
            basis[i] = buffer[i];

        read_hex({path, "/samples.hex"}, ok);
        expect_words(ok, "samples.hex", nline * CHANNELS * SAMPLES);
        if (!ok)
            return;
        wide = -1;
        for (int i = nline * CHANNELS * SAMPLES - 1; i >= 0; i--) begin
            if (buffer[i] > 32'hFFF)
                wide = i;
            samples[i] = buffer[i][11:0];
        end
        if (wide >= 0) begin
            problem = $sformatf("%s/samples.hex: word %0d wider than 12 bits", path, wide);
            ok = 1'b0;
            return;
        end

        read_hex({path, "/pixels.hex"}, ok);
        expect_words(ok, "pixels.hex", nline * npix);
        if (!ok)
            return;
        for (int i = 0; i < nline * npix; i++)
            pixels[i] = buffer[i];

        loaded = 1'b1;
        ok = 1'b1;
    endtask

    task automatic expect_words(inout bit ok, input string name, input int count);
        if (ok && buffer_words != count) begin
            problem = $sformatf("%s/%s: %0d words, expected %0d", folder, name, buffer_words, count);
            ok = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Accessors
    // ------------------------------------------------------------------------
    function automatic logic [11:0] sample(input int line, input int channel, input int n);
        return samples[(line * CHANNELS + channel) * SAMPLES + n];
    endfunction

    // AXIAL mode with which the model formed the pixels of a line
    function automatic int axial_mode(input int line);
        return int'(axial[line % nline]);
    endfunction

    function automatic logic [31:0] pixel(input int line, input int index);
        return pixels[line * npix + index];
    endfunction

    // Profile word of channel c, as the PROFILE table holds it at h(c)
    function automatic logic [31:0] profile_word(input int h, input int index);
        return profile[h * MAX_PIXELS + index];
    endfunction

endmodule
