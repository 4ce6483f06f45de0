# Macros, inserted scan, allowances and crossings of the design, shared by
# the release and its ECOs

# The layout uses run-time copies of the SRAM LEFs with antenna gate areas
# on every input pin (scripts/sram_views.py), so that nets into them are
# repaired like any other.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# The SRAM Liberty sets a 0.04 ns transition limit on these inputs, which no
# cell of the kit can drive; the SDC holds them to the design limit instead.
[[timing.macro_pin]]
name = ["g_*.u_*.u_macro/addr0[*]", "g_*.u_*.u_macro/addr1[*]", "g_*.u_*.u_macro/wmask0[*]"]
reason = "the SRAM view's 0.04 ns transition limit is met by no cell; held to the SDC's max transition"

# Scan flops, chain stitching and the scan_out gates come after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# The slave serves every burst beat as a single transfer and ignores protection.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are served beat by beat, so SEQ is taken as NONSEQ and BUSY as IDLE, and protection attributes do not change any access"

# Crossings. In test modes the reset pins are timed against tck and bypass
# the synchronizers, so the reset entry holds in func only.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["smp_rst_n", "core_rst_n"]
reason = "each raw domain reset enters its own two-flop reset synchronizer and each peer's reset-status chain"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_core_peer_ahb.stage1", "u_core_peer_ahb.stage2", "u_smp_peer_ahb.stage1", "u_smp_peer_ahb.stage2"]
reason = "the AHB reset reaches clk_smp and clk_core only through their reset-status chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_reg_chan.request_toggle", "u_smp_reg_chan.ack_toggle",
        "u_core_reg_chan.request_toggle", "u_core_reg_chan.ack_toggle",
        "u_result_chan.request_toggle", "u_result_chan.ack_toggle",
        "u_sweep_end_chan.request_toggle", "u_sweep_end_chan.ack_toggle",
        "u_release_chan.request_toggle", "u_release_chan.ack_toggle",
        "u_smp_event_chan.request_toggle", "u_smp_event_chan.ack_toggle",
        "u_core_event_chan.request_toggle", "u_core_event_chan.ack_toggle"]
reason = "request and acknowledge toggles of the handshake channels, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp.u_ctl.busy", "u_core.u_ctl.build_valid"]
reason = "busy levels of clk_smp and clk_core into the hclk synchronizer that makes STATUS.idle"

[[crossing]]
scheme = "qualified"
from = ["u_smp_reg_chan.request_data", "u_smp_reg_chan.ack_data",
        "u_core_reg_chan.request_data", "u_core_reg_chan.ack_data",
        "u_result_chan.request_data", "u_sweep_end_chan.request_data",
        "u_release_chan.request_data", "u_smp_event_chan.request_data",
        "u_core_event_chan.request_data"]
to = ["u_smp_reg_chan.dst_data", "u_smp_reg_chan.src_ack_data",
      "u_core_reg_chan.dst_data", "u_core_reg_chan.src_ack_data",
      "u_result_chan.dst_data", "u_sweep_end_chan.dst_data",
      "u_release_chan.dst_data", "u_smp_event_chan.dst_data",
      "u_core_event_chan.dst_data"]
reason = "held data of the handshake channels, captured only on the synchronized request or acknowledge toggle"
