# ============================================================================
# boerne_hpu.toml
# Sign-off configuration of the Boerne-HPU block
# ============================================================================

include = "signoff/boerne_hpu.limits.toml"
design  = "design.json"
patience = 4.0

[files]
synth = "build/boerne_hpu/1_synth.v"
odb   = "build/boerne_hpu/6_final.odb"
gds   = "build/boerne_hpu/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func/boerne_hpu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/boerne_hpu.sdc"]

# ---------------------------------------------------------------- macros
# The layout is made with run-time copies of the macro LEFs that give each
# input pin an antenna gate area. The bench's own models corrupt a word that is read while port 0 writes it,
# as the macros do, so that the same-word holds are tested.

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/boerne_hpu/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sram_1rw1r_model.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/boerne_hpu/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/sram_1rw1r_model.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/boerne_hpu/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v", "tb/models/sram_1rw1r_model.v"]

# ---------------------------------------------------------------- power
# Each rail is fed at both ends of every full-length met5 strap, where the
# chip's straps join the block's. The two short ground straps below the engine
# macros lie off the 40 um pitch and are left unfed.

[power]
sources.VPWR = [
    ["met5",   30.00,   30.88], ["met5", 6590.00,   30.88],
    ["met5",   30.00,   70.88], ["met5", 6590.00,   70.88],
    ["met5",   30.00,  110.88], ["met5", 6590.00,  110.88],
    ["met5",   30.00,  150.88], ["met5", 6590.00,  150.88],
    ["met5",   30.00,  190.88], ["met5", 6590.00,  190.88],
    ["met5",   30.00,  230.88], ["met5", 6590.00,  230.88],
    ["met5",   30.00,  270.88], ["met5", 6590.00,  270.88],
    ["met5",   30.00,  310.88], ["met5", 6590.00,  310.88],
    ["met5",   30.00,  350.88], ["met5", 6590.00,  350.88],
    ["met5",   30.00,  390.88], ["met5", 6590.00,  390.88],
    ["met5",   30.00,  430.88], ["met5", 6590.00,  430.88],
    ["met5",   30.00,  470.88], ["met5", 6590.00,  470.88],
    ["met5",   30.00,  510.88], ["met5", 6590.00,  510.88],
    ["met5",   30.00,  550.88], ["met5", 6590.00,  550.88],
    ["met5",   30.00,  590.88], ["met5", 6590.00,  590.88],
    ["met5",   30.00,  630.88], ["met5", 6590.00,  630.88],
    ["met5",   30.00,  670.88], ["met5", 6590.00,  670.88],
    ["met5",   30.00,  710.88], ["met5", 6590.00,  710.88],
    ["met5",   30.00,  750.88], ["met5", 6590.00,  750.88],
    ["met5",   30.00,  790.88], ["met5", 6590.00,  790.88],
    ["met5",   30.00,  830.88], ["met5", 6590.00,  830.88],
    ["met5",   30.00,  870.88], ["met5", 6590.00,  870.88],
    ["met5",   30.00,  910.88], ["met5", 6590.00,  910.88],
    ["met5",   30.00,  950.88], ["met5", 6590.00,  950.88],
    ["met5",   30.00,  990.88], ["met5", 6590.00,  990.88],
    ["met5",   30.00, 1030.88], ["met5", 6590.00, 1030.88],
    ["met5",   30.00, 1070.88], ["met5", 6590.00, 1070.88],
]
sources.VGND = [
    ["met5",   50.00,   50.88], ["met5", 6570.00,   50.88],
    ["met5",   50.00,   90.88], ["met5", 6570.00,   90.88],
    ["met5",   50.00,  130.88], ["met5", 6570.00,  130.88],
    ["met5",   50.00,  170.88], ["met5", 6570.00,  170.88],
    ["met5",   50.00,  210.88], ["met5", 6570.00,  210.88],
    ["met5",   50.00,  250.88], ["met5", 6570.00,  250.88],
    ["met5",   50.00,  290.88], ["met5", 6570.00,  290.88],
    ["met5",   50.00,  330.88], ["met5", 6570.00,  330.88],
    ["met5",   50.00,  370.88], ["met5", 6570.00,  370.88],
    ["met5",   50.00,  410.88], ["met5", 6570.00,  410.88],
    ["met5",   50.00,  450.88], ["met5", 6570.00,  450.88],
    ["met5",   50.00,  490.88], ["met5", 6570.00,  490.88],
    ["met5",   50.00,  530.88], ["met5", 6570.00,  530.88],
    ["met5",   50.00,  570.88], ["met5", 6570.00,  570.88],
    ["met5",   50.00,  610.88], ["met5", 6570.00,  610.88],
    ["met5",   50.00,  650.88], ["met5", 6570.00,  650.88],
    ["met5",   50.00,  690.88], ["met5", 6570.00,  690.88],
    ["met5",   50.00,  730.88], ["met5", 6570.00,  730.88],
    ["met5",   50.00,  770.88], ["met5", 6570.00,  770.88],
    ["met5",   50.00,  810.88], ["met5", 6570.00,  810.88],
    ["met5",   50.00,  850.88], ["met5", 6570.00,  850.88],
    ["met5",   50.00,  890.88], ["met5", 6570.00,  890.88],
    ["met5",   50.00,  930.88], ["met5", 6570.00,  930.88],
    ["met5",   50.00,  970.88], ["met5", 6570.00,  970.88],
    ["met5",   50.00, 1010.88], ["met5", 6570.00, 1010.88],
    ["met5",   50.00, 1050.88], ["met5", 6570.00, 1050.88],
    ["met5",   50.00, 1090.88], ["met5", 6570.00, 1090.88],
]

# ---------------------------------------------------------------- macro pins
# The kit's SRAM views limit address and mask slew to 0.04 ns, beyond their
# own tables and below what any cell drives. The flow reads copies without
# that limit, and the SDC's maximum transition holds these pins.

[[timing.macro_pin]]
name   = ["g_link[*].u_bank.u_sram/addr0", "g_link[*].u_bank.u_sram/addr1", "g_link[*].u_bank.u_sram/wmask0",
          "u_engine.u_members.u_macro/addr0", "u_engine.u_members.u_macro/addr1", "u_engine.u_members.u_macro/wmask0",
          "u_engine.u_curve.u_macro/addr0", "u_engine.u_curve.u_macro/addr1", "u_engine.u_curve.u_macro/wmask0"]
reason = "the kit's SRAM view limits these pins to 0.04 ns, which no cell meets, so the SDC's maximum transition holds them"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement, and functional mode holds scan_en low"

# ---------------------------------------------------------------- structure
# Bits 47 to 42 of each link word are reserved and ignored, and htrans[1]
# alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY.

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "link_data[42]", "link_data[43]", "link_data[44]", "link_data[45]", "link_data[46]", "link_data[47]", "link_data[90]", "link_data[91]",
          "link_data[92]", "link_data[93]", "link_data[94]", "link_data[95]", "link_data[138]", "link_data[139]", "link_data[140]", "link_data[141]",
          "link_data[142]", "link_data[143]", "link_data[186]", "link_data[187]", "link_data[188]", "link_data[189]", "link_data[190]", "link_data[191]",
          "link_data[234]", "link_data[235]", "link_data[236]", "link_data[237]", "link_data[238]", "link_data[239]", "link_data[282]", "link_data[283]",
          "link_data[284]", "link_data[285]", "link_data[286]", "link_data[287]", "link_data[330]", "link_data[331]", "link_data[332]", "link_data[333]",
          "link_data[334]", "link_data[335]", "link_data[378]", "link_data[379]", "link_data[380]", "link_data[381]", "link_data[382]", "link_data[383]",
         ]
reason = "reserved link word bits 47 to 42, and ahb_htrans[0], which no AHB-Lite transfer type needs"

# ---------------------------------------------------------------- crossings
# Every crossing goes through a boerne_sync pair or is held still behind one.

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_ingress.u_write_pointer_sync.async_in", "g_link[*].u_ingress.read_gray"]
reason = "FIFO write and read pointers, Gray coded so that one bit moves a step"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_ingress.col_link_up", "g_link[*].u_ingress.core_link_up", "g_link[*].u_ingress.read_hold"]
reason = "link-up and read-hold flags of the FIFO reset handshake, levels that change once per reset"

[[crossing]]
scheme = "synchroniser"
from   = ["core_up", "ahb_up"]
reason = "domain-up flags of the AHB crossing, levels that change once per reset"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_ingress.link_stall"]
reason = "stall level for the catch-up flag, which waits for it to stay low"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_ingress.capture_valid"]
reason = "capture valid level that wakes the link region, while the FIFO's empty flag still qualifies the data"

[[crossing]]
scheme = "synchroniser"
from   = ["request_toggle", "acknowledge_toggle"]
reason = "AHB request and acknowledge toggles, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_ingress.fifo_word"]
reason = "a FIFO word is read only after its write pointer has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["request_address", "request_write", "request_wdata"]
reason = "request payload, loaded with the request toggle and held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["response_rdata"]
reason = "read data, loaded before the acknowledge toggles and held until the next request"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_col_n", "rst_ahb_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through boerne_reset_sync in each domain"

# In shift, test_mode takes every reset synchronizer out of the path, so the
# pins reach the flops directly. They are held inactive while a chain shifts.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_col_n", "rst_ahb_n"]
modes  = ["shift"]
reason = "reset synchronizers bypassed in scan, pins held inactive during shift"
