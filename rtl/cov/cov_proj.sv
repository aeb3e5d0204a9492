// ============================================================================
// cov_proj.sv
// Covariance engines, tile crossbar and beamspace projection array
// ============================================================================

module cov_proj (
    input  logic                clk_core,
    input  logic                rst_core_n,

    // Table write port
    input  logic                tbl_we,
    input  logic [15:0]         tbl_addr,
    input  logic [31:0]         tbl_wdata,

    // Static registers
    input  logic [15:0]         dload,
    input  logic                axial,

    // Pixel vector
    input  logic                x_valid,
    output logic                x_ready,
    input  logic [31:0][15:0]   x_re,
    input  logic [31:0][15:0]   x_im,
    input  logic [9:0]          x_pixel,
    input  logic                x_last,
    input  logic [6:0]          x_line,

    // Projection result
    output logic                rb_valid,
    input  logic                rb_ready,
    output logic [9:0][47:0]    rb_re,
    output logic [9:0][47:0]    rb_im,
    output logic [3:0][23:0]    ab_re,
    output logic [3:0][23:0]    ab_im,
    output logic [9:0]          rb_pixel,
    output logic                rb_last
);

    // ========================================================================
    // Timing
    // ========================================================================

    // Pass cycles, counted from the first cycle after the vector load
    localparam int PASS_NEXT   = 77;    // last issue at 76 frees the vector
    localparam int TILE_DONE   = 89;    // last tile write lands at 87
    localparam int HELD_CYCLE  = 20;    // between the last held access of a pass and the first of the next
    // Projection cycles, counted from the pixel start
    localparam int PERIOD      = 80;
    localparam int READ_END    = 64;
    localparam int SLOT_FREE   = 65;    // last tile read sampled at 64
    localparam int A1_FIRST    = 8;     // first use of a tile entry
    localparam int A2_FIRST    = 78;    // RB(i, q) is ready at 75 + q
    localparam int TREE_DELAY  = 9;     // A2 slot to adder tree output
    localparam int SLOTS       = 4;

    // The line label is not carried, since the solve unit takes it from the
    // same broadcast vector.
    wire unused_line = ^x_line;

    // ========================================================================
    // Pixel vector hold and rotation
    // ========================================================================

    logic               running;
    logic               hold_full;
    logic [31:0][31:0]  hold;
    logic [9:0]         hold_pixel;
    logic               hold_last;
    logic               pass_start;
    logic               vector_start;
    logic               flush_start;

    // Ready stays low through reset and for the first cycle after it
    assign x_ready = running && !hold_full;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            running   <= 1'b0;
            hold_full <= 1'b0;
        end else begin
            running <= 1'b1;
            if (x_valid && x_ready)
                hold_full <= 1'b1;
            else if (vector_start)
                hold_full <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (x_valid && x_ready) begin
            for (int c = 0; c < 32; c++)
                hold[c] <= {x_im[c], x_re[c]};
            hold_pixel <= x_pixel;
            hold_last  <= x_last;
        end
    end

    // Position p holds x[(t + p) mod 32] at pass cycle t. The flush pass
    // runs on a zero vector, so its F is zero and FA is the held sum.
    logic [31:0][31:0] x_turn;

    always_ff @(posedge clk_core) begin
        if (flush_start)
            x_turn <= '0;
        else if (vector_start)
            x_turn <= hold;
        else
            x_turn <= {x_turn[0], x_turn[31:1]};
    end

    // ========================================================================
    // Pass control and tile slots
    // ========================================================================

    logic [6:0]         pass_cycle;
    logic [1:0]         pass_slot;
    logic [1:0]         next_slot;
    logic [2:0]         slots_used;
    logic [2:0]         tiles_ready;
    logic [TILE_DONE:0] done_line;
    logic               tile_done;
    logic               proj_start;
    logic               slot_free;
    logic [9:0]         slot_pixel [SLOTS];
    logic               slot_last [SLOTS];

    // With the averaging on, the tile of a pass belongs to the pixel of the
    // pass before, and the pass of pixel 0 writes none. The mode is taken
    // at pixel 0 and kept for the line.
    logic               line_axial;
    logic               pass_axial;
    logic               first_pixel;
    logic               flush_pending;
    logic [9:0]         prev_pixel_axial;
    logic               prev_last_axial;
    logic               slot_take;
    logic               pass_held;
    logic               pass_tile;
    logic               held_read;
    logic               tile_write;

    assign first_pixel  = hold_pixel == 10'd0;
    assign pass_axial   = first_pixel ? axial : line_axial;
    assign flush_start  = flush_pending && slots_used < 3'(SLOTS) && pass_cycle >= 7'(PASS_NEXT);
    assign vector_start = !flush_pending && hold_full && pass_cycle >= 7'(PASS_NEXT)
                       && (slots_used < 3'(SLOTS) || (pass_axial && first_pixel));
    assign pass_start   = flush_start || vector_start;
    assign slot_take    = flush_start || (vector_start && !(pass_axial && first_pixel));
    assign tile_done    = done_line[TILE_DONE];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pass_cycle    <= 7'd127;
            pass_slot     <= '0;
            next_slot     <= '0;
            slots_used    <= '0;
            tiles_ready   <= '0;
            done_line     <= '0;
            line_axial    <= 1'b0;
            flush_pending <= 1'b0;
            pass_held     <= 1'b0;
            pass_tile     <= 1'b0;
            held_read     <= 1'b0;
            tile_write    <= 1'b0;
        end else begin
            if (pass_start) begin
                pass_cycle <= '0;
                pass_slot  <= next_slot;
            end else if (pass_cycle != 7'd127) begin
                pass_cycle <= pass_cycle + 7'd1;
            end
            if (slot_take)
                next_slot <= next_slot + 2'd1;

            if (vector_start && first_pixel)
                line_axial <= axial;
            if (flush_start)
                flush_pending <= 1'b0;
            else if (vector_start && pass_axial && hold_last)
                flush_pending <= 1'b1;

            if (pass_start) begin
                pass_held <= flush_start || (pass_axial && !first_pixel);
                pass_tile <= slot_take;
            end
            if (pass_cycle == 7'(HELD_CYCLE)) begin
                held_read  <= pass_held;
                tile_write <= pass_tile;
            end

            done_line   <= {done_line[TILE_DONE-1:0], slot_take};
            slots_used  <= slots_used + 3'(slot_take) - 3'(slot_free);
            tiles_ready <= tiles_ready + 3'(tile_done) - 3'(proj_start);
        end
    end

    always_ff @(posedge clk_core) begin
        if (vector_start) begin
            prev_pixel_axial <= hold_pixel;
            prev_last_axial  <= hold_last;
        end
        if (slot_take) begin
            slot_pixel[next_slot] <= vector_start && !pass_axial ? hold_pixel : prev_pixel_axial;
            slot_last[next_slot]  <= vector_start && !pass_axial ? hold_last : prev_last_axial;
        end
    end

    // ========================================================================
    // Covariance engines
    // ========================================================================

    // Only engine 0 holds the trace; the other exponent outputs are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][5:0]          exponent;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][3:0]          engine_rd_en;
    logic [3:0][3:0][8:0]     engine_rd_addr;
    logic [3:0][3:0][35:0]    engine_rd_data;

    for (genvar e = 0; e < 4; e++) begin : g_engine
        cov_engine #(.ENGINE(e)) engine (
            .clk_core, .rst_core_n, .pass_cycle, .pass_slot, .x_turn,
            .held_read, .tile_write, .dload,
            .exponent_in  (exponent[0]),
            .exponent_out (exponent[e]),
            .rd_en        (engine_rd_en[e]),
            .rd_addr      (engine_rd_addr[e]),
            .rd_data      (engine_rd_data[e])
        );
    end

    // Lag m sits in engine e at block b: m = e, 7 - e, 8 + e, 15 - e for b = 0..3
    function automatic int lag_engine(input int m);
        return m < 4 ? m : m < 8 ? 7 - m : m < 12 ? m - 8 : 15 - m;
    endfunction

    // ========================================================================
    // Projection control
    // ========================================================================

    logic [6:0]  proj_cycle;
    logic [6:0]  prev_cycle;
    logic [1:0]  proj_slot;
    logic [1:0]  read_slot;
    logic [9:0]  proj_pixel, prev_pixel;
    logic        proj_last, prev_last;
    logic [1:0]  pending;
    logic [5:0]  basis_index;
    logic        collect_full;
    logic        result_move;

    assign proj_start = tiles_ready != 3'd0 && proj_cycle >= 7'(PERIOD - 1)
                     && (pending == 2'd0 || (pending == 2'd1 && !rb_valid));
    assign slot_free  = proj_cycle == 7'(SLOT_FREE);

    // The basis read index runs A1_FIRST - 2 behind the cycle count in a
    // counter of its own, so that the LUT RAM address comes from a register
    // and not from a subtractor on the widely spread count.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            proj_cycle  <= 7'd127;
            prev_cycle  <= 7'd127;
            basis_index <= 6'(7'd127 - 7'(A1_FIRST - 2));
            proj_slot   <= '0;
            read_slot   <= '0;
            pending     <= '0;
        end else begin
            if (proj_start) begin
                proj_cycle  <= '0;
                prev_cycle  <= proj_cycle == 7'd127 ? 7'd127 : proj_cycle + 7'd1;
                basis_index <= 6'(-(A1_FIRST - 2));
                proj_slot   <= read_slot;
                read_slot   <= read_slot + 2'd1;
            end else begin
                if (proj_cycle != 7'd127) proj_cycle <= proj_cycle + 7'd1;
                if (prev_cycle != 7'd127) prev_cycle <= prev_cycle + 7'd1;
                if (proj_cycle != 7'd127) basis_index <= basis_index + 6'd1;
            end
            pending <= pending + 2'(proj_start) - 2'(result_move);
        end
    end

`ifndef SYNTHESIS
    // Checks start at the first reset, because flops hold random values before it
    logic checks_armed;
    initial checks_armed = 1'b0;
    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) checks_armed <= 1'b1;

    always @(posedge clk_core) begin
        if (checks_armed && basis_index != 6'(proj_cycle - 7'(A1_FIRST - 2)))
            $error("cov_proj: basis index off the projection cycle");
    end
`endif

    always_ff @(posedge clk_core) begin
        if (proj_start) begin
            proj_pixel <= slot_pixel[read_slot];
            proj_last  <= slot_last[read_slot];
            prev_pixel <= proj_pixel;
            prev_last  <= proj_last;
        end
    end

    // ========================================================================
    // Tile reads and crossbar
    // ========================================================================

    logic               read_phase;
    logic [15:0]        block_read;
    logic [15:0][2:0]   block_fold;
    logic [3:0][3:0]    bus_lag;
    logic [3:0][1:0]    bus_member;

    assign read_phase = proj_cycle < 7'(READ_END);

    cov_read_schedule schedule (
        .cycle      (proj_cycle[5:0]),
        .block_read (block_read),
        .block_fold (block_fold),
        .bus_lag    (bus_lag),
        .bus_member (bus_member)
    );

    logic [15:0][35:0] lag_word;

    for (genvar m = 0; m < 16; m++) begin : g_lag
        localparam int ENGINE = lag_engine(m);
        localparam int BLOCK  = m / 4;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n)
                engine_rd_en[ENGINE][BLOCK] <= 1'b0;
            else
                engine_rd_en[ENGINE][BLOCK] <= read_phase && block_read[m];
        end

        always_ff @(posedge clk_core)
            engine_rd_addr[ENGINE][BLOCK] <= {4'b0, proj_slot, block_fold[m]};

        assign lag_word[m] = engine_rd_data[ENGINE][BLOCK];
    end

    // Bus control follows the read through the address register, the SRAM
    // and the engine read register.
    logic [2:0][3:0]        route_valid;
    logic [2:0][3:0][3:0]   route_lag;
    logic [2:0][3:0][1:0]   route_member;
    logic [2:0]             route_parity;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            route_valid <= '0;
        else
            route_valid <= {route_valid[1:0], {4{read_phase}}};
    end

    always_ff @(posedge clk_core) begin
        route_lag    <= {route_lag[1:0], bus_lag};
        route_member <= {route_member[1:0], bus_member};
        route_parity <= {route_parity[1:0], proj_cycle[2]};
    end

    // The tile blocks are spread over the die, so the bus is registered
    logic [3:0]         bus_valid;
    logic [3:0][1:0]    bus_target;
    logic [3:0]         bus_parity;
    logic [3:0][35:0]   bus_data;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            bus_valid <= '0;
        else
            bus_valid <= route_valid[2];
    end

    always_ff @(posedge clk_core) begin
        for (int g = 0; g < 4; g++) begin
            bus_target[g] <= route_member[2][g];
            bus_parity[g] <= route_parity[2];
            bus_data[g]   <= lag_word[route_lag[2][g]];
        end
    end

    // ========================================================================
    // Slot control and basis broadcast
    // ========================================================================

    logic        a1_slot;
    logic [3:0]  a1_k;
    logic [1:0]  a1_q;
    logic        a2_slot;
    logic [1:0]  a2_p, a2_q;
    logic [3:0]  a2_index;
    logic [9:0]  a2_pixel;
    logic        a2_last;
    logic [31:0] basis_read;
    logic [31:0] basis_word;
    logic [6:0]  a1_step;
    logic [6:0]  a2_step;
    logic        a2_from_prev;

    // Entry order of A2: (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3)
    function automatic logic [3:0] a2_pair(input logic [3:0] index);
        case (index)
            4'd0:    a2_pair = {2'd0, 2'd0};
            4'd1:    a2_pair = {2'd0, 2'd1};
            4'd2:    a2_pair = {2'd0, 2'd2};
            4'd3:    a2_pair = {2'd0, 2'd3};
            4'd4:    a2_pair = {2'd1, 2'd1};
            4'd5:    a2_pair = {2'd1, 2'd2};
            4'd6:    a2_pair = {2'd1, 2'd3};
            4'd7:    a2_pair = {2'd2, 2'd2};
            4'd8:    a2_pair = {2'd2, 2'd3};
            default: a2_pair = {2'd3, 2'd3};
        endcase
    endfunction

    assign a1_step      = proj_cycle - 7'(A1_FIRST - 1);
    assign a2_from_prev = prev_cycle >= 7'(A2_FIRST - 1) && prev_cycle < 7'(A2_FIRST + 9);
    assign a2_step      = (a2_from_prev ? prev_cycle : proj_cycle) - 7'(A2_FIRST - 1);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            a1_slot <= 1'b0;
            a2_slot <= 1'b0;
        end else begin
            a1_slot <= a1_step < 7'd64;
            a2_slot <= a2_step < 7'd10;
        end
    end

    always_ff @(posedge clk_core) begin
        a1_k       <= a1_step[5:2];
        a1_q       <= a1_step[1:0];
        a2_index   <= a2_step[3:0];
        {a2_p, a2_q} <= a2_pair(a2_step[3:0]);
        a2_pixel   <= a2_from_prev ? prev_pixel : proj_pixel;
        a2_last    <= a2_from_prev ? prev_last : proj_last;
        basis_word <= basis_read;
    end

    logic [15:0][3:0][31:0] basis_rows;

    cov_basis basis (
        .clk_core, .rst_core_n, .tbl_we, .tbl_addr, .tbl_wdata,
        .read_index (basis_index),
        .read_word  (basis_read),
        .rows       (basis_rows),
        .ab_re, .ab_im
    );

    // ========================================================================
    // Projection cells
    // ========================================================================

    logic signed [15:0][36:0] prod_re;
    logic signed [15:0][36:0] prod_im;

    for (genvar i = 0; i < 16; i++) begin : g_cell
        cov_proj_cell #(.ROW(i)) proj_cell (
            .clk_core, .rst_core_n,
            .bus_valid  (bus_valid[i % 4]),
            .bus_member (bus_target[i % 4]),
            .bus_parity (bus_parity[i % 4]),
            .bus_data   (bus_data[i % 4]),
            .a1_slot, .a1_k, .a1_q, .a2_p, .a2_q,
            .basis_word,
            .basis_row  (basis_rows[i]),
            .prod_re    (prod_re[i]),
            .prod_im    (prod_im[i])
        );
    end

    // ========================================================================
    // Adder tree and result
    // ========================================================================

    logic signed [7:0][37:0] tree1_re, tree1_im;
    logic signed [3:0][38:0] tree2_re, tree2_im;
    logic signed [1:0][39:0] tree3_re, tree3_im;
    logic signed [40:0]      tree4_re, tree4_im;

    always_ff @(posedge clk_core) begin
        for (int n = 0; n < 8; n++) begin
            tree1_re[n] <= 38'(signed'(prod_re[2*n])) + 38'(signed'(prod_re[2*n+1]));
            tree1_im[n] <= 38'(signed'(prod_im[2*n])) + 38'(signed'(prod_im[2*n+1]));
        end
        for (int n = 0; n < 4; n++) begin
            tree2_re[n] <= 39'(signed'(tree1_re[2*n])) + 39'(signed'(tree1_re[2*n+1]));
            tree2_im[n] <= 39'(signed'(tree1_im[2*n])) + 39'(signed'(tree1_im[2*n+1]));
        end
        for (int n = 0; n < 2; n++) begin
            tree3_re[n] <= 40'(signed'(tree2_re[2*n])) + 40'(signed'(tree2_re[2*n+1]));
            tree3_im[n] <= 40'(signed'(tree2_im[2*n])) + 40'(signed'(tree2_im[2*n+1]));
        end
        tree4_re <= 41'(signed'(tree3_re[0])) + 41'(signed'(tree3_re[1]));
        tree4_im <= 41'(signed'(tree3_im[0])) + 41'(signed'(tree3_im[1]));
    end

    // Tags of the A2 slots, aligned with the tree output
    logic [TREE_DELAY-1:0]        tag_valid;
    logic [TREE_DELAY-1:0][3:0]   tag_index;
    logic [TREE_DELAY-1:0][9:0]   tag_pixel;
    logic [TREE_DELAY-1:0]        tag_last;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            tag_valid <= '0;
        else
            tag_valid <= {tag_valid[TREE_DELAY-2:0], a2_slot};
    end

    always_ff @(posedge clk_core) begin
        tag_index <= {tag_index[TREE_DELAY-2:0], a2_index};
        tag_pixel <= {tag_pixel[TREE_DELAY-2:0], a2_pixel};
        tag_last  <= {tag_last[TREE_DELAY-2:0], a2_last};
    end

    wire        tree_valid = tag_valid[TREE_DELAY-1];
    wire [3:0]  tree_index = tag_index[TREE_DELAY-1];

    logic [9:0][40:0]  collect_re, collect_im;
    logic [9:0]        collect_pixel;
    logic              collect_last;

    assign result_move = collect_full && (!rb_valid || rb_ready);

    always_ff @(posedge clk_core) begin
        if (tree_valid) begin
            collect_re[tree_index] <= tree4_re;
            collect_im[tree_index] <= tree4_im;
            collect_pixel          <= tag_pixel[TREE_DELAY-1];
            collect_last           <= tag_last[TREE_DELAY-1];
        end
        if (result_move) begin
            for (int n = 0; n < 10; n++) begin
                rb_re[n] <= 48'(signed'(collect_re[n]));
                rb_im[n] <= 48'(signed'(collect_im[n]));
            end
            rb_pixel <= collect_pixel;
            rb_last  <= collect_last;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            collect_full <= 1'b0;
            rb_valid     <= 1'b0;
        end else begin
            if (tree_valid && tree_index == 4'd9)
                collect_full <= 1'b1;
            else if (result_move)
                collect_full <= 1'b0;
            if (result_move)
                rb_valid <= 1'b1;
            else if (rb_ready)
                rb_valid <= 1'b0;
        end
    end

endmodule
