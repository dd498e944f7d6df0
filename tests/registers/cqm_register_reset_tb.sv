// Register reset testbench
//
// Checks the register map's Reset column and the interface's Resets section
// at the ports: every register that a core reset clears or returns to its
// reset value is first brought to another value through the ports, an AHB
// reset alone must then keep every value, and a core reset alone must return
// each one to its reset value. Every word from 0x000 to 0x3FC is read after
// a first core reset, before the AHB reset and after it, and after the
// second core reset.
//
// What the bench brings away from its reset value before the core reset:
//   IRQ_ENABLE      all four enables
//   IRQ_STATUS      bits 0 (a header parity error), 1 (a buffer-read parity
//                   error from the hub) and 3 (a cell that found no free
//                   buffer cell); bit 2, a link memory parity error, can't be
//                   made from the ports
//   HEADER_ERRORS   1
//   FREE_CELLS      1 (the buffer filled, then one cell read)
//   CMD             every bit of every field: operation 3, profile 31,
//                   circuit 1023
//   CMD_STATUS      1 (a set-profile command refused)
//   CTX_QUEUE and CTX_FRAME
//                   the words of a circuit inside a frame with cells queued
//   EARLY, EARLY_CLP1 and LIMIT of every profile
//   OCCUPANCY       of the profiles that hold cells (0, 1, 2 and 4)
//   START_DISCARDS, MID_DISCARDS and PURGED
//                   of profile 4, by a purged frame and discards at frame start
//
// The other counters and occupancies stay at 0 throughout; they are read as
// every other word is.

`timescale 1ns/1ps

module cqm_register_reset_tb;

    localparam int  PROFILES = 24;
    localparam int  BUFFER_CELLS = 2048;
    localparam real HCLK_PERIOD_NS = 20.0;
    localparam real HCLK_OFFSET_NS = 3.7;
    localparam real WATCHDOG_NS = 3_000_000.0;
    localparam int  WORDS = 256;

    localparam bit [11:0] REG_INFO = 12'h000;
    localparam bit [11:0] REG_FREE_CELLS = 12'h004;
    localparam bit [11:0] REG_IRQ_STATUS = 12'h008;
    localparam bit [11:0] REG_IRQ_ENABLE = 12'h00C;
    localparam bit [11:0] REG_HEADER_ERRORS = 12'h010;
    localparam bit [11:0] REG_CMD = 12'h020;
    localparam bit [11:0] REG_CMD_STATUS = 12'h024;
    localparam bit [11:0] REG_CTX_QUEUE = 12'h028;
    localparam bit [11:0] REG_CTX_FRAME = 12'h02C;
    localparam bit [11:0] REG_PROFILE_BASE = 12'h100;
    localparam bit [11:0] PROFILE_EARLY = 12'h00;
    localparam bit [11:0] PROFILE_EARLY_CLP1 = 12'h04;
    localparam bit [11:0] PROFILE_LIMIT = 12'h08;
    localparam bit [11:0] PROFILE_OCCUPANCY = 12'h0C;
    localparam bit [11:0] PROFILE_START = 12'h10;
    localparam bit [11:0] PROFILE_MID = 12'h14;
    localparam bit [11:0] PROFILE_PURGED = 12'h18;

    localparam int OP_READ = 0;
    localparam int OP_SET_PROFILE = 1;
    localparam int OP_RESERVED = 3;

    // Circuits and profiles of the traffic
    localparam int FRAME_CIRCUIT = 1023;      // profile 0, one open frame
    localparam int FRAME_CELLS = 1000;
    localparam int SECOND_CIRCUIT = 5;        // profile 1, one open frame
    localparam int SECOND_CELLS = 1000;
    localparam int THIRD_CIRCUIT = 6;         // profile 2, fills the buffer
    localparam int LATE_CIRCUIT = 7;          // profile 3, finds no free cell
    localparam int HEADER_CIRCUIT = 8;
    localparam int REFUSED_CIRCUIT = 9;
    localparam int DISCARD_CIRCUIT = 20;      // profile 4
    localparam int DISCARD_PROFILE = 4;
    localparam int DISCARD_LIMIT = 2;

    real period_ns = 11.111;
    int error_count = 0;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic        bw_ready = 1'b1;
    logic        br_req_ready = 1'b1;
    logic        br_rsp_valid = 1'b0;
    logic [71:0] br_rsp_data = '0;
    logic        ci_valid = 1'b0;
    logic        ci_first = 1'b0;
    logic [71:0] ci_data = '0;
    logic        co_ready = 1'b1;
    logic        sch_deq_valid = 1'b0;
    logic [9:0]  sch_deq_circuit = '0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic        hready;
    logic [31:0] hwdata = '0;

    logic [7:0]  scan_out;
    logic        bw_valid;
    logic [13:0] bw_addr;
    logic [71:0] bw_data;
    logic        br_req_valid;
    logic [10:0] br_req_cell;
    logic        br_rsp_ready;
    logic        ci_ready;
    logic        co_valid;
    logic        co_first;
    logic [71:0] co_data;
    logic        sch_enq_valid;
    logic [9:0]  sch_enq_circuit;
    logic        sch_enq_eof;
    logic        sch_deq_ready;
    logic        sch_res_valid;
    logic [9:0]  sch_res_circuit;
    logic        sch_res_sent;
    logic        sch_res_eof;
    logic        sch_res_empty;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;

    cqm dut (.*);

    // A single slave on the bus
    assign hready = hreadyout;

    function automatic void fail(string text);
        error_count++;
        $display("ERROR at %.1f ns: %s", $realtime, text);
    endfunction

    // Hub: keeps every beat written on bw_ and answers each read request on
    // br_ with the cell's seven beats in order. corrupt_reads makes the next
    // answers carry a beat with one parity bit inverted.
    logic [71:0] hub_cells [BUFFER_CELLS * 8];
    int unsigned read_requests[$];
    int corrupt_reads = 0;
    int reads_answered = 0;

    always @(posedge clk) begin
        if (bw_valid && bw_ready)
            hub_cells[bw_addr] <= bw_data;
        if (br_req_valid && br_req_ready)
            read_requests.push_back(br_req_cell);
    end

    initial begin
        forever begin
            @(negedge clk);
            if (read_requests.size() != 0) begin
                int unsigned read_cell;
                bit corrupt;
                read_cell = read_requests.pop_front();
                corrupt = corrupt_reads != 0;
                if (corrupt)
                    corrupt_reads--;
                for (int b = 0; b < 7; b++) begin
                    if (b != 0)
                        @(negedge clk);
                    br_rsp_valid = 1'b1;
                    br_rsp_data = hub_cells[read_cell * 8 + b];
                    if (corrupt && b == 3)
                        br_rsp_data[66] = !br_rsp_data[66];
                    while (br_rsp_ready !== 1'b1)
                        @(negedge clk);
                end
                @(negedge clk);
                br_rsp_valid = 1'b0;
                reads_answered++;
            end
        end
    end

    // AHB-Lite transfers, driven and sampled at the falling edge of hclk
    task automatic ahb(input bit write, input bit [11:0] address, input bit [31:0] wdata, output logic [31:0] rdata);
        @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = 3'd2;
        while (hreadyout !== 1'b1)
            @(negedge hclk);
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = wdata;
        while (hreadyout !== 1'b1)
            @(negedge hclk);
        rdata = hrdata;
        if (hresp !== 1'b0)
            fail($sformatf("%s 0x%03h answered ERROR", write ? "write to" : "read of", address));
    endtask

    task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
        logic [31:0] ignored;
        ahb(1'b1, address, value, ignored);
    endtask

    task automatic reg_read(input bit [11:0] address, output logic [31:0] value);
        ahb(1'b0, address, 32'd0, value);
    endtask

    function automatic bit [31:0] command_word(int op, int profile, int circuit);
        return (32'(op) << 24) | (32'(profile) << 16) | 32'(circuit);
    endfunction

    // One cell on ci_, beats driven at the falling edge of clk, with good
    // parity unless bad_header inverts one parity bit of beat 0
    task automatic send_cell(input int circuit, input bit [2:0] pti, input bit bad_header = 1'b0);
        logic [63:0] word;
        for (int b = 0; b < 7; b++) begin
            if (b == 0)
                word = {28'h0012345, pti, 1'b0, 22'($urandom), 10'(circuit)};
            else
                word = {$urandom, $urandom};
            @(negedge clk);
            ci_valid = 1'b1;
            ci_first = b == 0;
            for (int i = 0; i < 8; i++)
                ci_data[64 + i] = ~^word[8*i +: 8];
            ci_data[63:0] = word;
            if (bad_header && b == 0)
                ci_data[65] = !ci_data[65];
            while (ci_ready !== 1'b1)
                @(negedge clk);
        end
        @(negedge clk);
        ci_valid = 1'b0;
        ci_first = 1'b0;
    endtask

    task automatic dequeue(input int circuit);
        @(negedge clk);
        sch_deq_valid = 1'b1;
        sch_deq_circuit = 10'(circuit);
        while (sch_deq_ready !== 1'b1)
            @(negedge clk);
        @(negedge clk);
        sch_deq_valid = 1'b0;
    endtask

    task automatic settle();
        repeat (60) @(negedge clk);
    endtask

    // Reset values of the register map, for words 0x000 to 0x3FC. INFO is
    // compared with the value read after the first core reset instead, whose
    // fields other than the revision are checked once.
    logic [31:0] info_word;

    function automatic logic [31:0] reset_value(bit [11:0] address);
        int p;
        bit [11:0] offset;
        case (address)
            REG_INFO: return info_word;
            REG_FREE_CELLS: return 32'(BUFFER_CELLS);
            default: ;
        endcase
        if (address < REG_PROFILE_BASE)
            return 32'd0;
        p = (address - REG_PROFILE_BASE) / 32;
        offset = (address - REG_PROFILE_BASE) % 32;
        if (p != 0)
            return 32'd0;
        case (offset)
            PROFILE_EARLY: return 32'd48;
            PROFILE_EARLY_CLP1: return 32'd32;
            PROFILE_LIMIT: return 32'd64;
            default: return 32'd0;
        endcase
    endfunction

    function automatic string word_name(bit [11:0] address);
        int p;
        case (address)
            REG_INFO: return "INFO";
            REG_FREE_CELLS: return "FREE_CELLS";
            REG_IRQ_STATUS: return "IRQ_STATUS";
            REG_IRQ_ENABLE: return "IRQ_ENABLE";
            REG_HEADER_ERRORS: return "HEADER_ERRORS";
            REG_CMD: return "CMD";
            REG_CMD_STATUS: return "CMD_STATUS";
            REG_CTX_QUEUE: return "CTX_QUEUE";
            REG_CTX_FRAME: return "CTX_FRAME";
            default: ;
        endcase
        if (address < REG_PROFILE_BASE)
            return $sformatf("word 0x%03h", address);
        p = (address - REG_PROFILE_BASE) / 32;
        case ((address - REG_PROFILE_BASE) % 32)
            PROFILE_EARLY: return $sformatf("EARLY(%0d)", p);
            PROFILE_EARLY_CLP1: return $sformatf("EARLY_CLP1(%0d)", p);
            PROFILE_LIMIT: return $sformatf("LIMIT(%0d)", p);
            PROFILE_OCCUPANCY: return $sformatf("OCCUPANCY(%0d)", p);
            PROFILE_START: return $sformatf("START_DISCARDS(%0d)", p);
            PROFILE_MID: return $sformatf("MID_DISCARDS(%0d)", p);
            PROFILE_PURGED: return $sformatf("PURGED(%0d)", p);
            default: return $sformatf("word 0x%03h", address);
        endcase
    endfunction

    logic [31:0] snapshot [WORDS];

    task automatic read_all(output logic [31:0] values [WORDS]);
        for (int i = 0; i < WORDS; i++)
            reg_read(12'(4 * i), values[i]);
    endtask

    task automatic expect_reset_values(input string when);
        logic [31:0] values [WORDS];
        int wrong;
        $display("register resets: reading every word %s", when);
        read_all(values);
        wrong = 0;
        for (int i = 0; i < WORDS; i++) begin
            bit [11:0] address;
            address = 12'(4 * i);
            if (values[i] !== reset_value(address)) begin
                fail($sformatf("%s: %s reads 0x%08h, reset value 0x%08h", when, word_name(address), values[i],
                               reset_value(address)));
                wrong++;
            end
        end
        if (irq !== 1'b0)
            fail($sformatf("%s: irq is %b with IRQ_STATUS and IRQ_ENABLE at 0", when, irq));
        $display("register resets: %0d of %0d words differ from their reset values %s", wrong, WORDS, when);
    endtask

    // Thresholds written to each profile, none of them its reset value
    function automatic bit [31:0] threshold(int p, bit [11:0] offset);
        if (p == DISCARD_PROFILE)
            return offset == PROFILE_LIMIT ? 32'(DISCARD_LIMIT) : 32'd1023;
        if (p <= 3) begin
            case (offset)
                PROFILE_EARLY: return 32'd1000;
                PROFILE_EARLY_CLP1: return 32'd999;
                default: return 32'd1023;
            endcase
        end
        case (offset)
            PROFILE_EARLY: return 32'(1023 - p);
            PROFILE_EARLY_CLP1: return 32'(512 + p);
            default: return 32'(300 + 7 * p);
        endcase
    endfunction

    task automatic expect_word(input bit [11:0] address, input bit [31:0] expected);
        if (snapshot[address / 4] !== expected)
            fail($sformatf("before the resets: %s reads 0x%08h, expected 0x%08h", word_name(address),
                           snapshot[address / 4], expected));
    endtask

    task automatic expect_changed(input bit [11:0] address);
        if (snapshot[address / 4] === reset_value(address))
            fail($sformatf("before the resets: %s still reads its reset value 0x%08h, so its reset is not tested",
                           word_name(address), snapshot[address / 4]));
    endtask

    // A core reset alone, six clk edges long, and the tables cleared after it
    task automatic core_reset();
        @(posedge clk);
        #2 rst_n = 1'b0;
        repeat (6) @(posedge clk);
        #2 rst_n = 1'b1;
        while (ci_ready !== 1'b1)
            @(negedge clk);
        repeat (8) @(negedge hclk);
    endtask

    always #(period_ns / 2.0) clk = ~clk;

    initial begin
        #(HCLK_OFFSET_NS);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog after %0.0f ns", WATCHDOG_NS);
        $finish;
    end

    initial begin
        int queued;
        void'($value$plusargs("period_ns=%f", period_ns));
        $display("register resets: clk period %.3f ns, hclk period %.3f ns", period_ns, HCLK_PERIOD_NS);

        // Power-up: both resets low from time 0, then the tables cleared
        repeat (3) @(posedge hclk);
        #1 hresetn = 1'b1;
        repeat (6) @(posedge clk);
        #2 rst_n = 1'b1;
        while (ci_ready !== 1'b1)
            @(negedge clk);

        // A first core reset before the first reading. The profile banks'
        // flops stand behind clock gates that are closed in reset, so they
        // take the reset on the falling edge of the synchronized core reset
        // alone. In two states that reset is 0 from time 0 and does not fall
        // at power-up; in four states it falls from X, and a flop with no
        // reset stays X through both resets.
        core_reset();
        reg_read(REG_INFO, info_word);
        if (info_word[19:0] !== (20'(PROFILES) | (20'(BUFFER_CELLS) << 8)))
            fail($sformatf("INFO reads 0x%08h: %0d profiles and %0d buffer cells expected", info_word, PROFILES,
                           BUFFER_CELLS));
        expect_reset_values("after the first core reset");

        // Thresholds of every profile, and the circuits' profiles
        $display("register resets: thresholds of every profile");
        for (int p = 0; p < PROFILES; p++) begin
            bit [11:0] base;
            base = REG_PROFILE_BASE + 12'(32 * p);
            reg_write(base + PROFILE_EARLY, threshold(p, PROFILE_EARLY));
            reg_write(base + PROFILE_EARLY_CLP1, threshold(p, PROFILE_EARLY_CLP1));
            reg_write(base + PROFILE_LIMIT, threshold(p, PROFILE_LIMIT));
        end
        reg_write(REG_CMD, command_word(OP_SET_PROFILE, 1, SECOND_CIRCUIT));
        reg_write(REG_CMD, command_word(OP_SET_PROFILE, 2, THIRD_CIRCUIT));
        reg_write(REG_CMD, command_word(OP_SET_PROFILE, 3, LATE_CIRCUIT));
        reg_write(REG_CMD, command_word(OP_SET_PROFILE, DISCARD_PROFILE, DISCARD_CIRCUIT));
        reg_write(REG_IRQ_ENABLE, 32'hF);

        // Profile 4's counters: a frame purged at the limit, then single-cell
        // frames up to the limit and five more discarded at frame start
        $display("register resets: discards in profile %0d", DISCARD_PROFILE);
        for (int i = 0; i < DISCARD_LIMIT + 4; i++)
            send_cell(DISCARD_CIRCUIT, i == DISCARD_LIMIT + 3 ? 3'd1 : 3'd0);
        for (int i = 0; i < DISCARD_LIMIT + 5; i++)
            send_cell(DISCARD_CIRCUIT, 3'd1);
        queued = DISCARD_LIMIT;

        // Fill the buffer: two open frames, then the rest on a third circuit,
        // and one more cell that finds no free buffer cell
        $display("register resets: filling the buffer");
        for (int i = 0; i < FRAME_CELLS; i++)
            send_cell(FRAME_CIRCUIT, 3'd0);
        for (int i = 0; i < SECOND_CELLS; i++)
            send_cell(SECOND_CIRCUIT, 3'd0);
        queued += FRAME_CELLS + SECOND_CELLS;
        while (queued < BUFFER_CELLS) begin
            send_cell(THIRD_CIRCUIT, 3'd1);
            queued++;
        end
        settle();
        send_cell(LATE_CIRCUIT, 3'd1);
        settle();

        // A read answered with a parity error, and a header parity error
        $display("register resets: a buffer-read parity error and a header error");
        corrupt_reads = 1;
        dequeue(FRAME_CIRCUIT);
        settle();
        if (reads_answered != 1)
            fail($sformatf("%0d buffer reads answered after one dequeue", reads_answered));
        send_cell(HEADER_CIRCUIT, 3'd1, 1'b1);
        settle();

        // A refused set-profile command, then a command with every field bit
        // set (operation 3 acts as read context) on the open frame's circuit
        $display("register resets: command registers");
        reg_write(REG_CMD, command_word(OP_SET_PROFILE, 31, REFUSED_CIRCUIT));
        reg_write(REG_CMD, command_word(OP_RESERVED, 31, FRAME_CIRCUIT));

        // Every register that the resets act on now holds another value
        $display("register resets: reading every word before the resets");
        read_all(snapshot);
        if (snapshot[REG_INFO / 4] !== info_word)
            fail($sformatf("INFO reads 0x%08h, 0x%08h after the first core reset", snapshot[REG_INFO / 4], info_word));
        expect_word(REG_FREE_CELLS, 32'd1);
        expect_word(REG_IRQ_STATUS, 32'hB);
        expect_word(REG_IRQ_ENABLE, 32'hF);
        expect_word(REG_HEADER_ERRORS, 32'd1);
        expect_word(REG_CMD, command_word(OP_RESERVED, 31, FRAME_CIRCUIT));
        expect_word(REG_CMD_STATUS, 32'd1);
        expect_changed(REG_CTX_QUEUE);
        expect_changed(REG_CTX_FRAME);
        for (int p = 0; p < PROFILES; p++) begin
            bit [11:0] base;
            base = REG_PROFILE_BASE + 12'(32 * p);
            expect_word(base + PROFILE_EARLY, threshold(p, PROFILE_EARLY));
            expect_word(base + PROFILE_EARLY_CLP1, threshold(p, PROFILE_EARLY_CLP1));
            expect_word(base + PROFILE_LIMIT, threshold(p, PROFILE_LIMIT));
        end
        expect_word(REG_PROFILE_BASE + PROFILE_OCCUPANCY, 32'(FRAME_CELLS - 1));
        expect_word(REG_PROFILE_BASE + 32 + PROFILE_OCCUPANCY, 32'(SECOND_CELLS));
        expect_changed(REG_PROFILE_BASE + 64 + PROFILE_OCCUPANCY);
        expect_word(REG_PROFILE_BASE + 32 * DISCARD_PROFILE + PROFILE_OCCUPANCY, 32'(DISCARD_LIMIT));
        expect_word(REG_PROFILE_BASE + 32 * DISCARD_PROFILE + PROFILE_START, 32'd5);
        expect_word(REG_PROFILE_BASE + 32 * DISCARD_PROFILE + PROFILE_MID, 32'd4);
        expect_word(REG_PROFILE_BASE + 32 * DISCARD_PROFILE + PROFILE_PURGED, 32'(DISCARD_LIMIT));
        if (irq !== 1'b1)
            fail($sformatf("irq is %b with IRQ_STATUS 0x%h enabled", irq, snapshot[REG_IRQ_STATUS / 4]));

        // An AHB reset alone keeps every value
        $display("register resets: AHB reset alone");
        @(posedge hclk);
        #2 hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #1 hresetn = 1'b1;
        begin
            logic [31:0] values [WORDS];
            read_all(values);
            for (int i = 0; i < WORDS; i++)
                if (values[i] !== snapshot[i])
                    fail($sformatf("after an AHB reset: %s reads 0x%08h, 0x%08h before it", word_name(12'(4 * i)),
                                   values[i], snapshot[i]));
        end
        repeat (8) @(negedge hclk);
        if (irq !== 1'b1)
            fail($sformatf("irq is %b after an AHB reset with IRQ_STATUS 0x%h enabled", irq,
                           snapshot[REG_IRQ_STATUS / 4]));

        // A core reset alone returns every register to its reset value
        $display("register resets: core reset alone");
        core_reset();
        expect_reset_values("after a core reset");

        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
