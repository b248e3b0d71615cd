// Flit CRC-16/CCITT as parallel XOR trees over the two beats
//
// The CRC is affine in the flit bits, so it splits into a share of beat 0
// (seed included) XOR a share of beat 1, and each share bit is the parity of
// the beat under a mask. The masks are built here at elaboration from the
// serial definition (polynomial 0x1021, seed 0xFFFF, flit bit 16 first), so
// the functions are plain reduction XORs that synthesis maps to balanced
// trees, and the two shares can be taken in different cycles.
package ccm_crc_pkg;

    localparam logic [15:0] CRC_POLY = 16'h1021;
    localparam logic [15:0] CRC_SEED = 16'hFFFF;

    // Serial steps
    function automatic logic [15:0] crc_shift_zero(logic [15:0] state);
        logic [15:0] shifted;
        shifted = {state[14:0], 1'b0};
        if (state[15]) begin
            shifted = shifted ^ CRC_POLY;
        end
        return shifted;
    endfunction

    function automatic logic [15:0] crc_shift_zeros(logic [15:0] state, int count);
        logic [15:0] result;
        result = state;
        for (int step = 0; step < count; step++) begin
            result = crc_shift_zero(result);
        end
        return result;
    endfunction

    // Masks of one beat. A single one entering a cleared register leaves
    // the polynomial in it, and beat bit k is then followed by 255-k bits of
    // its beat and by trailing bits after the beat.
    function automatic logic [16*256-1:0] crc_beat_masks(int first_bit, int trailing);
        logic [16*256-1:0] masks;
        logic [15:0]       column;
        masks = '0;
        column = crc_shift_zeros(CRC_POLY, trailing);
        for (int bit_index = 255; bit_index >= first_bit; bit_index--) begin
            for (int out = 0; out < 16; out++) begin
                masks[out*256+bit_index] = column[out];
            end
            column = crc_shift_zero(column);
        end
        return masks;
    endfunction

    // Masks are flat vectors, one slice an output bit, because Icarus does
    // not take packed array parameters.
    localparam logic [15:0]       BEAT0_CONSTANT = crc_shift_zeros(CRC_SEED, 496);
    localparam logic [16*256-1:0] BEAT0_MASKS    = crc_beat_masks(16, 256);
    localparam logic [16*256-1:0] BEAT1_MASKS    = crc_beat_masks(0, 0);

    // Share of beat 0 (flit bits 255:16, seed included); bits 15:0 ignored
    function automatic logic [15:0] crc_beat0_share(logic [255:0] beat0);
        logic [15:0] share;
        for (int out = 0; out < 16; out++) begin
            share[out] = BEAT0_CONSTANT[out] ^ (^(beat0 & BEAT0_MASKS[out*256 +: 256]));
        end
        return share;
    endfunction

    // Share of beat 1 (flit bits 511:256)
    function automatic logic [15:0] crc_beat1_share(logic [255:0] beat1);
        logic [15:0] share;
        for (int out = 0; out < 16; out++) begin
            share[out] = ^(beat1 & BEAT1_MASKS[out*256 +: 256]);
        end
        return share;
    endfunction

    function automatic logic [15:0] crc_flit(logic [511:0] flit);
        return crc_beat0_share(flit[255:0]) ^ crc_beat1_share(flit[511:256]);
    endfunction

    // Change of the CRC when control bits 63:16 change by delta, so that
    // crc(flit ^ delta) = crc(flit) ^ crc_control_delta(delta); bits 15:0
    // of delta are ignored. It is the linear part of beat 0's share.
    function automatic logic [15:0] crc_control_delta(logic [63:0] delta);
        logic [15:0] change;
        for (int out = 0; out < 16; out++) begin
            change[out] = ^(delta & BEAT0_MASKS[out*256 +: 64]);
        end
        return change;
    endfunction

endpackage
