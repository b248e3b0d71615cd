// Testbench types, link format, common objects and the bench classes
package ccm_tb_pkg;

    // Block sizes from the specification
    localparam int PORTS = 4;
    localparam int REQ_CREDITS = 8;
    localparam int SNP_CREDITS = 8;
    localparam int RSP_CREDITS = 8;
    localparam int DAT_GRANTS = 8;
    localparam int DAT_HDR_DEPTH = 64;
    localparam int TRACKER_ENTRIES = 512;
    localparam int TRACKER_FLOOR = 16;
    localparam int DATA_LINES = 256;
    localparam int LINE_FLOOR = 16;
    localparam int TX_REQ_STORE = 8;

    // Must follow the RTL's LANE_FIFO_DEPTH, which may be set within 4 to 6
    localparam int LANE_FIFO_DEPTH = 4;

    // Message classes and flit types
    localparam int CLS_REQ = 0;
    localparam int CLS_SNP = 1;
    localparam int CLS_RSP = 2;
    localparam int CLS_DAT = 3;
    localparam bit [2:0] FLIT_NULL = 3'd0;
    localparam bit [2:0] FLIT_REQ = 3'd1;
    localparam bit [2:0] FLIT_SNP = 3'd2;
    localparam bit [2:0] FLIT_RSP = 3'd3;
    localparam bit [2:0] FLIT_DAT0 = 3'd4;
    localparam bit [2:0] FLIT_DAT1 = 3'd5;

    // Link states, as LINK_STATUS encodes them
    localparam int LINK_DOWN = 0;
    localparam int LINK_ARMED = 1;
    localparam int LINK_ACTIVE = 2;
    localparam int LINK_STOPPED = 3;

    // Answer kinds
    localparam int ANS_ACCEPT = 0;
    localparam int ANS_RETRY = 1;
    localparam int ANS_GRANT = 2;

    // Scoreboard streams: link to mesh out, and mesh in to link
    localparam int DIR_UP = 0;
    localparam int DIR_DOWN = 1;

    // Rising tx_clk edges from the end of a transmit reset to the first
    // beat at the pins, at LANE_FIFO_DEPTH 4
    localparam int TX_FIRST_EDGE_MIN = 9;
    localparam int TX_FIRST_EDGE_MAX = 10;

    // A message sent within this time before a link goes down may be lost
    // with it. It covers capture, the lane FIFO, the pop and the decode.
    localparam real CUT_MARGIN_NS = 12.0;

    // Register addresses
    localparam bit [7:0] REG_LINK_STATUS = 8'h00;
    localparam bit [7:0] REG_CRC_ERRORS = 8'h04;
    localparam bit [7:0] REG_RX_MESSAGES = 8'h08;
    localparam bit [7:0] REG_TX_MESSAGES = 8'h0C;
    localparam bit [7:0] REG_SCRATCH = 8'h10;
    localparam bit [7:0] REG_TRACKER_FREE = 8'h00;
    localparam bit [7:0] REG_LINES_FREE = 8'h04;
    localparam bit [7:0] REG_RETRY_WAITING = 8'h08;
    localparam bit [7:0] REG_MESH_OUT_FLITS = 8'h0C;
    localparam int TOP_NODE = 4;

    // Clock sources: core, ring, then rx_fclk and tx_clk of each port
    localparam int CLOCK_CORE = 0;
    localparam int CLOCK_RING = 1;
    localparam int CLOCK_RX = 2;
    localparam int CLOCK_TX = 6;
    real clock_period_ns[10] = '{0.888, 10.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0};
    real clock_ppm[10] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

    // Every PHY clock starts at one of two phases half a period apart, so
    // that the eight of them have their edges at two instants in each
    // nanosecond. Each instant with an edge costs a pass over the whole
    // design, and with eight phases the runs took twice as long.
    real clock_start_ns[10] = '{0.1, 0.3, 0.2, 0.7, 0.2, 0.7, 0.7, 0.2, 0.2, 0.7};

    // Run state used by every agent
    real core_period_ns = 0.888;
    longint unsigned core_cycle = 0;
    int errors = 0;
    int error_limit = 40;
    bit finishing = 1'b0;

    // Reproducible random numbers (xorshift64), independent of the simulator
    bit [63:0] prng_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic void prng_seed(int seed);
        prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
        if (prng_state == 0) begin
            prng_state = 64'h1;
        end
    endfunction

    function automatic bit [31:0] rand32();
        prng_state = prng_state ^ (prng_state << 13);
        prng_state = prng_state ^ (prng_state >> 7);
        prng_state = prng_state ^ (prng_state << 17);
        return prng_state[47:16];
    endfunction

    function automatic int rand_range(int low, int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(rand32() % 100) < percent;
    endfunction

    function automatic bit [511:0] rand512();
        bit [511:0] value;
        for (int word = 0; word < 16; word++) begin
            value[32*word +: 32] = rand32();
        end
        return value;
    endfunction

    // Line address of a message from a unique identity. The mix is a
    // bijection on 46 bits, so addresses stay distinct while every bit
    // of the field toggles.
    function automatic bit [45:0] spread_addr(bit [45:0] identity);
        bit [63:0] value;
        value = 64'(identity);
        value = (value * 64'h0000_2545_F491_4F6D) & 64'h0000_3FFF_FFFF_FFFF;
        value = value ^ (value >> 23);
        value = (value * 64'h0000_1B87_3593_CC9B) & 64'h0000_3FFF_FFFF_FFFF;
        value = value ^ (value >> 19);
        return value[45:0];
    endfunction

    function automatic bit [45:0] rand46();
        return {rand32(), 14'(rand32())};
    endfunction

    // Failures
    function automatic void fail(string message);
        errors++;
        $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
        if (errors >= error_limit && !finishing) begin
            finishing = 1'b1;
            $display("too many failures, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    // Message header fields
    function automatic bit [95:0] make_hdr(bit [45:0] addr, bit [9:0] tag, bit [5:0] opcode,
                                           bit [1:0] port, bit [8:0] entry, bit [21:0] attr,
                                           bit cmp);
        return {cmp, attr, entry, port, opcode, tag, addr};
    endfunction

    function automatic bit [45:0] hdr_addr(bit [95:0] hdr);
        return hdr[45:0];
    endfunction

    function automatic bit [9:0] hdr_tag(bit [95:0] hdr);
        return hdr[55:46];
    endfunction

    function automatic bit [5:0] hdr_opcode(bit [95:0] hdr);
        return hdr[61:56];
    endfunction

    function automatic bit [1:0] hdr_port(bit [95:0] hdr);
        return hdr[63:62];
    endfunction

    function automatic bit [8:0] hdr_entry(bit [95:0] hdr);
        return hdr[72:64];
    endfunction

    function automatic bit [21:0] hdr_attr(bit [95:0] hdr);
        return hdr[94:73];
    endfunction

    function automatic bit hdr_cmp(bit [95:0] hdr);
        return hdr[95];
    endfunction

    // CRC-16/CCITT over flit bits 511:16, bit 16 first, by a byte table.
    // Each byte is reversed because the lowest flit bit is fed first.
    bit [15:0] crc_table[256];
    bit crc_table_ready = 1'b0;

    function automatic void crc_table_init();
        for (int index = 0; index < 256; index++) begin
            bit [15:0] value;
            value = 16'(index) << 8;
            for (int step = 0; step < 8; step++) begin
                value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
            end
            crc_table[index] = value;
        end
        crc_table_ready = 1'b1;
    endfunction

    function automatic bit [15:0] flit_crc(bit [511:0] flit);
        bit [15:0] value;
        if (!crc_table_ready) begin
            crc_table_init();
        end
        value = 16'hFFFF;
        for (int index = 0; index < 62; index++) begin
            bit [7:0] data_byte;
            bit [7:0] reversed;
            data_byte = flit[16 + 8*index +: 8];
            reversed = {<<{data_byte}};
            value = (value << 8) ^ crc_table[value[15:8] ^ reversed];
        end
        return value;
    endfunction

    // Bit-serial form, used once at start to check the table
    function automatic bit [15:0] flit_crc_serial(bit [511:0] flit);
        bit [15:0] value;
        value = 16'hFFFF;
        for (int index = 16; index < 512; index++) begin
            bit feedback;
            feedback = value[15] ^ flit[index];
            value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    function automatic string class_name(int cls);
        case (cls)
            CLS_REQ: return "REQ";
            CLS_SNP: return "SNP";
            CLS_RSP: return "RSP";
            default: return "DAT";
        endcase
    endfunction

    // Common objects, built by ccm_tb before any clock runs
    typedef class ccm_scoreboard;
    typedef class ccm_tracker_model;
    typedef class ccm_ref_model;
    typedef class ccm_link_end;
    typedef class ccm_mesh_end;

    ccm_ref_model model;
    ccm_link_end link_end[PORTS];
    ccm_mesh_end mesh;

    `include "ccm_scoreboard.svh"
    `include "ccm_tracker_model.svh"
    `include "ccm_ref_model.svh"
    `include "ccm_link_end.svh"
    `include "ccm_mesh_end.svh"

endpackage
