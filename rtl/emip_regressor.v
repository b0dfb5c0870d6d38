// Regressor register file, 32 complex words u[j] with j = 4 t + a. Tap 0 comes from
// the accepted sample, taps 1 to 7 from the reference history banks, and a tap older
// than the valid depth loads as zero. Each loaded word is registered once before it
// reaches its slot, and the loads of a training step add the dither to element
// dither_index there, so the lanes, the gain unit and the silent flags all see the
// dithered regressor. The same plain loads give the regressor level, whose value at the
// last completed step sets the dither's amplitude. The word is read through a one-hot
// select.
module emip_regressor (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          load_newest,
    input  [127:0] newest,
    input          load_history,
    input  [2:0]   tap,
    input          tap_valid,
    input  [63:0]  history_h2,
    input  [63:0]  history_h3,
    input          dither,
    input  [4:0]   dither_index,
    input  [1:0]   dither_negative,
    input          dither_restart,
    input          dither_advance,
    input  [3:0]   forget,
    input  [31:0]  select,
    output [31:0]  word,
    output [3:0]   quiet
);

    wire [31:0]  u_words [0:31];
    wire [127:0] history_taps = tap_valid ? {history_h3, history_h2} : 128'd0;
    wire [127:0] dithered_word;

    genvar t;
    genvar a;

    // Load stage
    // The history banks' data arrives late in the cycle, and the dither's adders after
    // it missed setup by 0.7 ns at placement, so every load is registered first. Each
    // tap then reaches its slot one cycle later, still well before its first read.
    // The tap input is stale while the newest sample loads, so tap 0 is taken then.
    reg [127:0] load_word_q;
    reg         load_newest_q;
    reg         load_history_q;
    reg [2:0]   load_tap_q;

    always @(posedge clk) begin
        load_word_q <= load_newest ? newest : history_taps;
        load_newest_q <= load_newest;
        load_history_q <= load_history;
        load_tap_q <= load_newest ? 3'd0 : tap;
    end

    // Regressor level
    // Each part's magnitude (v, or -v-1 below zero) is ORed over the plain loads of a
    // training step. The newest sample is the first load of every step and starts the OR
    // afresh, so an abandoned step leaves nothing to the next one.
    wire [14:0] part_magnitude [0:7];
    reg  [14:0] level_or_q;
    reg  [3:0]  level_length;
    reg  [3:0]  level_q;

    genvar p;

    generate
        for (p = 0; p < 8; p = p + 1) begin : magnitude
            wire [15:0] part = load_word_q[16*p +: 16];

            assign part_magnitude[p] = part[14:0] ^ {15{part[15]}};
        end
    endgenerate

    wire [14:0] load_magnitude = part_magnitude[0] | part_magnitude[1] | part_magnitude[2]
                               | part_magnitude[3] | part_magnitude[4] | part_magnitude[5]
                               | part_magnitude[6] | part_magnitude[7];

    always @(posedge clk) begin
        if (dither && load_newest_q)
            level_or_q <= load_magnitude;
        else if (dither && load_history_q)
            level_or_q <= level_or_q | load_magnitude;
    end

    // Bit length of the OR
    always @(*) begin
        casez (level_or_q)
            15'b1??????????????: level_length = 4'd15;
            15'b01?????????????: level_length = 4'd14;
            15'b001????????????: level_length = 4'd13;
            15'b0001???????????: level_length = 4'd12;
            15'b00001??????????: level_length = 4'd11;
            15'b000001?????????: level_length = 4'd10;
            15'b0000001????????: level_length = 4'd9;
            15'b00000001???????: level_length = 4'd8;
            15'b000000001??????: level_length = 4'd7;
            15'b0000000001?????: level_length = 4'd6;
            15'b00000000001????: level_length = 4'd5;
            15'b000000000001???: level_length = 4'd4;
            15'b0000000000001??: level_length = 4'd3;
            15'b00000000000001?: level_length = 4'd2;
            15'b000000000000001: level_length = 4'd1;
            default:             level_length = 4'd0;
        endcase
    end

    // The level moves on with the dither index, when a step completes.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            level_q <= 4'd0;
        else if (dither_restart)
            level_q <= 4'd0;
        else if (dither_advance)
            level_q <= level_length;
    end

    // Dither amplitude, 2^s with s = L - o held at 0
    // The offset o below the level depends on m (specification, Regularizing dither), so
    // s stays at or below 13. The amplitude is registered so that the level arithmetic
    // adds nothing to the load path. The level and m are steady through a step's loads
    // (m from cycle 1, the first load in cycle 2).
    reg  [3:0]  shift_offset;

    always @(*) begin
        case (forget)
            4'd3:    shift_offset = 4'd4;
            4'd4:    shift_offset = 4'd2;
            4'd7,
            4'd8,
            4'd9,
            4'd10:   shift_offset = 4'd5;
            4'd11,
            4'd12,
            4'd13,
            4'd14,
            4'd15:   shift_offset = 4'd4;
            default: shift_offset = 4'd3;
        endcase
    end

    wire [4:0]  shift_margin = {1'b0, level_q} - {1'b0, shift_offset};
    wire [3:0]  shift = shift_margin[4] ? 4'd0 : shift_margin[3:0];
    reg  [13:0] amount_q;

    always @(posedge clk) begin
        amount_q <= 14'd1 << shift;
    end

    // Dither, +-2^0 to 2^13 in each part
    wire        dither_tap = dither && load_tap_q == dither_index[4:2];
    wire [16:0] amount = {3'd0, amount_q};
    wire [16:0] step_re = dither_negative[0] ? -amount : amount;
    wire [16:0] step_im = dither_negative[1] ? -amount : amount;

    generate
        for (a = 0; a < 4; a = a + 1) begin : dither_slot
            wire [31:0] plain = load_word_q[32*a +: 32];
            wire [16:0] sum_re = {plain[15], plain[15:0]} + step_re;
            wire [16:0] sum_im = {plain[31], plain[31:16]} + step_im;
            wire [15:0] dithered_re;
            wire [15:0] dithered_im;

            emip_saturate #(.IN(17), .OUT(16)) u_saturate_re (
                .value (sum_re),
                .result(dithered_re)
            );

            emip_saturate #(.IN(17), .OUT(16)) u_saturate_im (
                .value (sum_im),
                .result(dithered_im)
            );

            assign dithered_word[32*a +: 32] = (dither_tap && dither_index[1:0] == a)
                                             ? {dithered_im, dithered_re} : plain;
        end
    endgenerate

    // One clock gate per tap
    generate
        for (t = 0; t < 8; t = t + 1) begin : tap_slot
            wire tap_clk;
            wire load = (t == 0) ? load_newest_q : (load_history_q && load_tap_q == t);

            emip_clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (load),
                .test_enable(scan_en),
                .gclk       (tap_clk)
            );

            for (a = 0; a < 4; a = a + 1) begin : antenna
                reg [31:0] u_q;

                always @(posedge tap_clk) begin
                    u_q <= dithered_word[32*a +: 32];
                end

                assign u_words[4*t+a] = u_q;
            end
        end
    endgenerate

    // Silent antennas, all eight taps zero
    generate
        for (a = 0; a < 4; a = a + 1) begin : silence
            assign quiet[a] = ~|{u_words[28+a], u_words[24+a], u_words[20+a], u_words[16+a],
                                 u_words[12+a], u_words[8+a], u_words[4+a], u_words[a]};
        end
    endgenerate

    // Word select
    genvar b;
    genvar j;

    generate
        for (b = 0; b < 32; b = b + 1) begin : column
            wire [31:0] taken;

            for (j = 0; j < 32; j = j + 1) begin : entry
                assign taken[j] = select[j] & u_words[j][b];
            end

            assign word[b] = |taken;
        end
    endgenerate

endmodule
