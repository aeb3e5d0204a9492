// ============================================================================
// solve_unit.sv
// Solve, back-mapping and weighted sum of the beamformer
// ============================================================================

module solve_unit (
    input  logic              clk_core,
    input  logic              rst_core_n,

    // Static registers and basis writes
    // verilator lint_off UNUSEDSIGNAL
    input  logic [9:0]        npix,
    // verilator lint_on UNUSEDSIGNAL
    input  logic              tbl_we,
    input  logic [15:0]       tbl_addr,
    input  logic [31:0]       tbl_wdata,

    // Pixel vectors
    input  logic              x_valid,
    output logic              x_ready,
    input  logic [31:0][15:0] x_re,
    input  logic [31:0][15:0] x_im,
    input  logic [9:0]        x_pixel,
    input  logic              x_last,
    input  logic [6:0]        x_line,

    // Projection results
    input  logic              rb_valid,
    output logic              rb_ready,
    input  logic [9:0][47:0]  rb_re,
    input  logic [9:0][47:0]  rb_im,
    input  logic [3:0][23:0]  ab_re,
    input  logic [3:0][23:0]  ab_im,
    input  logic [9:0]        rb_pixel,
    input  logic              rb_last,

    // Pixels
    output logic              pix_valid,
    input  logic              pix_ready,
    output logic [31:0]       pix_data,
    output logic              pix_first,
    output logic              pix_last,
    output logic [6:0]        pix_line,
    output logic              solve_zero_pivot
);

    localparam int QUEUE = 32;

    // ========================================================================
    // Pixel queue
    // ========================================================================

    logic [5:0]  accept_count;
    logic [5:0]  xsum_count;
    logic [5:0]  rb_count;
    logic [5:0]  out_count;
    logic [5:0]  queue_used;
    logic        alive;
    logic        sum_busy;
    logic        x_take;

    logic [9:0]  meta_pixel [QUEUE];
    logic [6:0]  meta_line  [QUEUE];
    logic        meta_last  [QUEUE];

    assign queue_used = accept_count - out_count;
    assign x_ready    = alive && !sum_busy && queue_used < 6'(QUEUE);
    assign x_take     = x_valid && x_ready;

    // x_ready stays low through reset and its first cycle
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            alive <= 1'b0;
        else
            alive <= 1'b1;
    end

    always_ff @(posedge clk_core) begin
        if (x_take) begin
            meta_pixel[accept_count[4:0]] <= x_pixel;
            meta_line[accept_count[4:0]]  <= x_line;
            meta_last[accept_count[4:0]]  <= x_last;
        end
    end

    // ========================================================================
    // Subarray sums
    // ========================================================================

    // The vector turns in a ring, so x[j] is at position 0 and x[j - 17] at
    // position 15 in step j.
    logic [15:0]        ring_re [32];
    logic [15:0]        ring_im [32];
    logic [4:0]         step;
    logic [4:0]         sum_slot;
    logic signed [20:0] run_re, run_im, next_re, next_im;

    always_comb begin
        next_re = run_re + 21'(signed'(ring_re[0]));
        next_im = run_im + 21'(signed'(ring_im[0]));
        if (step >= 5'd17) begin
            next_re = next_re - 21'(signed'(ring_re[15]));
            next_im = next_im - 21'(signed'(ring_im[15]));
        end
    end

    always_ff @(posedge clk_core) begin
        for (int c = 0; c < 32; c++) begin
            ring_re[c] <= x_take ? x_re[c] : ring_re[(c + 1) % 32];
            ring_im[c] <= x_take ? x_im[c] : ring_im[(c + 1) % 32];
        end
        run_re <= x_take ? '0 : next_re;
        run_im <= x_take ? '0 : next_im;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sum_busy     <= 1'b0;
            step         <= '0;
            sum_slot     <= '0;
            accept_count <= '0;
            xsum_count   <= '0;
        end else begin
            if (x_take) begin
                sum_busy     <= 1'b1;
                step         <= '0;
                sum_slot     <= accept_count[4:0];
                accept_count <= accept_count + 6'd1;
            end else if (sum_busy) begin
                step <= step + 5'd1;
                if (step == 5'd31) begin
                    sum_busy   <= 1'b0;
                    xsum_count <= xsum_count + 6'd1;
                end
            end
        end
    end

    logic        xsum_write;
    logic [8:0]  xsum_write_addr;
    logic [8:0]  xsum_read_addr;
    // Bits above the 21-bit sum are unused
    // verilator lint_off UNUSEDSIGNAL
    logic [35:0] xsum_rdata_re, xsum_rdata_im;
    // verilator lint_on UNUSEDSIGNAL

    assign xsum_write      = sum_busy && step >= 5'd16;
    assign xsum_write_addr = {sum_slot, step[3:0]};

    sram_2p_512x36 xsum_re_ram (
        .w_clk(clk_core), .w_en(xsum_write), .w_addr(xsum_write_addr), .w_data({15'd0, next_re}),
        .r_clk(clk_core), .r_en(1'b1), .r_addr(xsum_read_addr), .r_data(xsum_rdata_re)
    );

    sram_2p_512x36 xsum_im_ram (
        .w_clk(clk_core), .w_en(xsum_write), .w_addr(xsum_write_addr), .w_data({15'd0, next_im}),
        .r_clk(clk_core), .r_en(1'b1), .r_addr(xsum_read_addr), .r_data(xsum_rdata_im)
    );

    // ========================================================================
    // Solver engines
    // ========================================================================

    logic              next_engine;
    logic [1:0]        engine_ready;
    logic [1:0]        engine_start;
    logic [1:0][7:0]   wb_done;
    logic [1:0][7:0]   wb_set;
    logic [1:0][35:0]  wb_data;
    logic [2:0]        wb_tag;
    logic [1:0]        wb_index;
    logic [1:0]        wb_release;
    logic [1:0]        zero_pivot;
    logic              rb_take;

    // The ten A2 entries go to the engine one per cycle, and the result is
    // taken with the last of them
    logic        copy_active;
    logic [3:0]  copy_index;
    logic [95:0] copy_data;

    logic        copy_begin;
    logic        copy_last;

    assign copy_data  = {rb_im[copy_index], rb_re[copy_index]};
    assign copy_begin = !copy_active && rb_valid && engine_ready[next_engine] && accept_count != rb_count;
    assign rb_ready   = copy_last;
    assign rb_take    = rb_valid && rb_ready;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            copy_active <= 1'b0;
            copy_index  <= '0;
            copy_last   <= 1'b0;
        end else begin
            copy_last <= copy_active && copy_index == 4'd8;
            if (copy_active) begin
                copy_index <= copy_index + 4'd1;
                if (copy_index == 4'd9) begin
                    copy_active <= 1'b0;
                    copy_index  <= '0;
                end
            end else if (copy_begin) begin
                copy_active <= 1'b1;
            end
        end
    end

    // The engines sit far apart, so each gets its own A2 write and start
    // flags, decoded a cycle early. The engine choice holds through a copy
    // because it only turns on the start.
    logic [1:0] copy_write;
    logic [1:0] copy_start;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            copy_write <= '0;
            copy_start <= '0;
        end else begin
            for (int e = 0; e < 2; e++) begin
                copy_write[e] <= next_engine == 1'(e)
                                 && (copy_begin || (copy_active && copy_index != 4'd9));
                copy_start[e] <= next_engine == 1'(e) && copy_active && copy_index == 4'd8;
            end
        end
    end

    assign engine_start = {rb_valid && copy_start[1], rb_valid && copy_start[0]};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            next_engine <= 1'b0;
            rb_count    <= '0;
        end else if (rb_take) begin
            next_engine <= !next_engine;
            rb_count    <= rb_count + 6'd1;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk_core) begin
        if (alive && rb_take)
            assert (rb_pixel == meta_pixel[rb_count[4:0]] && rb_last == meta_last[rb_count[4:0]])
            else $error("solve_unit: rb_pixel %0d does not match queued pixel %0d",
                        rb_pixel, meta_pixel[rb_count[4:0]]);
    end
`endif

    for (genvar e = 0; e < 2; e++) begin : engines
        solve_engine #(.ENGINE(e)) engine (
            .clk_core    (clk_core),
            .rst_core_n  (rst_core_n),
            .start       (engine_start[e]),
            .start_ready (engine_ready[e]),
            .a2_write    (copy_write[e]),
            .a2_index    (copy_index),
            .a2_data     (copy_data),
            .ab_re       (ab_re),
            .ab_im       (ab_im),
            .wb_done     (wb_done[e]),
            .wb_set      (wb_set[e]),
            .wb_tag      (wb_tag),
            .wb_index    (wb_index),
            .wb_data     (wb_data[e]),
            .wb_release  (wb_release[e]),
            .zero_pivot  (zero_pivot[e])
        );
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            solve_zero_pivot <= 1'b0;
        else
            solve_zero_pivot <= |zero_pivot;
    end

    // ========================================================================
    // Back-mapping and weighted sum
    // ========================================================================

    logic        pixel_valid;
    logic [31:0] pixel_data;
    logic [4:0]  pixel_slot;
    logic        pixel_taken;

    solve_backmap backmap (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .tbl_we      (tbl_we),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .wb_done     (wb_done),
        .wb_set      (wb_set),
        .wb_data     (wb_data),
        .wb_tag      (wb_tag),
        .wb_index    (wb_index),
        .wb_release  (wb_release),
        .xsum_count  (xsum_count),
        .xsum_addr   (xsum_read_addr),
        .xsum_re     (xsum_rdata_re[20:0]),
        .xsum_im     (xsum_rdata_im[20:0]),
        .pixel_valid (pixel_valid),
        .pixel_data  (pixel_data),
        .pixel_slot  (pixel_slot),
        .pixel_taken (pixel_taken)
    );

    // ========================================================================
    // Output buffer
    // ========================================================================

    // Four entries match the back-mapping's output credits
    logic [40:0] out_entry [4];
    logic [2:0]  out_write, out_read;
    logic        out_pop;

    assign out_pop     = pix_valid && pix_ready;
    assign pixel_taken = out_pop;
    assign pix_valid   = out_write != out_read;
    assign {pix_line, pix_first, pix_last, pix_data} = out_entry[out_read[1:0]];

    always_ff @(posedge clk_core) begin
        if (pixel_valid)
            out_entry[out_write[1:0]] <= {meta_line[pixel_slot], meta_pixel[pixel_slot] == 10'd0,
                                          meta_last[pixel_slot], pixel_data};
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            out_write <= '0;
            out_read  <= '0;
            out_count <= '0;
        end else begin
            if (pixel_valid) begin
                out_write <= out_write + 3'd1;
                out_count <= out_count + 6'd1;
            end
            if (out_pop)
                out_read <= out_read + 3'd1;
        end
    end

endmodule
