# Cell queue manager: macros, modes and exceptions of every configuration

# SRAMs: run-time LEF copies with gate antenna area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/platform/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports carry no function in func; they get the hub buses' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.macro_pin]]
name = [
    "u_enqueue.u_queue_lo.u_macro/addr0*", "u_enqueue.u_queue_lo.u_macro/addr1*", "u_enqueue.u_queue_lo.u_macro/wmask0*",
    "u_enqueue.u_queue_hi.u_macro/addr0*", "u_enqueue.u_queue_hi.u_macro/addr1*", "u_enqueue.u_queue_hi.u_macro/wmask0*",
    "u_enqueue.u_frame_lo.u_macro/addr0*", "u_enqueue.u_frame_lo.u_macro/addr1*", "u_enqueue.u_frame_lo.u_macro/wmask0*",
    "u_enqueue.u_frame_hi.u_macro/addr0*", "u_enqueue.u_frame_hi.u_macro/addr1*", "u_enqueue.u_frame_hi.u_macro/wmask0*",
    "u_freelist.u_link_b0_lo.u_macro/addr0*", "u_freelist.u_link_b0_lo.u_macro/addr1*", "u_freelist.u_link_b0_lo.u_macro/wmask0*",
    "u_freelist.u_link_b0_hi.u_macro/addr0*", "u_freelist.u_link_b0_hi.u_macro/addr1*", "u_freelist.u_link_b0_hi.u_macro/wmask0*",
    "u_freelist.u_link_b1_lo.u_macro/addr0*", "u_freelist.u_link_b1_lo.u_macro/addr1*", "u_freelist.u_link_b1_lo.u_macro/wmask0*",
    "u_freelist.u_link_b1_hi.u_macro/addr0*", "u_freelist.u_link_b1_hi.u_macro/addr1*", "u_freelist.u_link_b1_hi.u_macro/wmask0*",
]
reason = "The SRAM view limits address and mask slew to 0.04 ns, the end of its own tables, which no kit cell meets at the slow corner; each pin has its own driver beside it and is held to the SDC's limit"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the hclk chain passes to clk flops"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]",
    "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "accesses are words at word-aligned addresses; NONSEQ and SEQ both start a transfer; these write-data bits are reserved in every register"

# Clock-domain crossings of the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_acknowledge", "u_regs.core_irq", "u_enqueue.init_done"]
reason = "four-phase request and acknowledge, the core-ready level and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.crossing_address", "u_regs.crossing_write", "u_regs.crossing_data", "u_regs.core_read_data"]
reason = "access words held while the request or acknowledge is high, taken when its synchronized edge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, so the reset reaches the flops directly from the tester"
