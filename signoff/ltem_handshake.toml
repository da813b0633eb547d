# Sign-off configuration of the flat block ltem after the handshake ECO (make handshake), with the limits of the
# frozen block and the RTL and bench copy that eco/handshake.patch makes
include = "signoff/ltem.limits.toml"
name = "ltem"
design = "build/handshake/src/design.json"
patience = 4

[files]
synth = "build/handshake/synth/results/1_synth.v"
odb = "build/handshake/flow/results/6_final.odb"
gds = "build/handshake/flow/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# Run-time copy from flow/macro_views.py: the kit LEF with gate antenna area on the inputs
lef = "build/handshake/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
# Copy from scripts/signoff_views.py: the kit Liberty with addr0, addr1 and wmask0 held to 0.5 ns in place of the
# 0.04 ns that no cell can drive
lib = "build/signoff_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# Run-time copy from flow/macro_views.py: the kit LEF with gate antenna area on the inputs
lef = "build/handshake/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# Copy from scripts/signoff_views.py: the kit Liberty with addr0, addr1 and wmask0 held to 0.5 ns in place of the
# 0.04 ns that no cell can drive
lib = "build/signoff_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[mode]]
name = "func"
sdc = ["constraints/ltem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltem_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ltem_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and the clock gates' test enables are connected in the flow after synthesis"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_arlen", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every burst has eight beats of 64 bits (AxLEN 7) and starts on a 64-byte boundary, as the interface document states"

[[allow]]
what = "unread_input"
names = ["s_ahb_hburst", "s_ahb_hprot", "s_ahb_htrans[0]"]
reason = "the AHB-Lite slave treats every transfer as single and unprotected, and BUSY as IDLE, so only HTRANS[1] is read"

# Clock-domain crossings, in the order in which they are matched
[[crossing]]
scheme = "synchroniser"
from = ["*_gray", "*_toggle", "*run", "*running", "*dsp_up", "*mem_ready", "*mem_waiting", "*seg_req", "*seg_ack", "*coef_req", "*coef_ack",
        "u_rst_*_sync.released", "scan_trigger"]
to = ["*_sync.meta"]
reason = "two-flop ltem_sync stages take the Gray staging pointers, the request, acknowledge, run and status levels, the event toggles and scan_trigger"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_mem_n"]
to = ["u_rst_*_sync.*", "u_occ_*.u_reset_sync.*", "u_occ_*.reset_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers of each domain and of each clock controller"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_mem_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizers pass the pins straight through, and the tester changes the resets only while the clocks are stopped"

[[crossing]]
scheme = "other"
from = ["cnv_*", "m_axi_*", "dn_rram_read_data", "u_dn.u_range.scale_reg", "u_up.u_interp.carry_i",
        "u_up.u_interp.sample_operand", "u_up.u_noise.high_sum", "u_up_write_stage.read_gray"]
modes = ["shift"]
reason = "in shift scan_trigger stays low, so the fast gates pass no edge and every tree runs on test_clk; with scan_en no longer held there, the check also sees clk_dsp and clk_mem behind the fast gates, and takes these ports and scan chain hops between the trees for crossings"

[[crossing]]
scheme = "static"
from = ["*ring_base", "*ring_log2", "*noise_gain", "*noise_seed", "*noise_shape"]
reason = "the ring and noise settings change only while CONTROL.run is 0, when neither clk_dsp nor clk_mem reads them"

[[crossing]]
scheme = "qualified"
from = ["*seg_*", "*coef_*"]
reason = "segment shadow and coefficient request data stay stable while their synchronized request is high, and coefficient read data while the synchronized acknowledge is high"

# Runs beyond the design's twelve: AHB reset seeds, shortest resets, register map, stopped clk_dsp, cut coefficient read
[[extra_bench]]
top = "ltem_tb"
files = ["build/handshake/src/tb/ltem_axi_memory.sv", "build/handshake/src/tb/ltem_tb.sv"]
plusargs = ["+test=reset_ahb +seed=2", "+test=reset_ahb +seed=3", "+test=reset_ahb +seed=4", "+test=reset_ahb +seed=5",
            "+test=reset_short", "+test=register_map", "+test=mem_reset_dsp_stopped", "+test=dsp_stopped_soft_stop",
            "+test=dsp_stopped_soft_stop +seed=2", "+test=dsp_stopped_ahb_reset", "+test=dsp_stopped_ahb_reset +seed=2",
            "+test=coef_read_dsp_reset"]

# The ECO's layout against the global-route database of the frozen flow, from which its route stage starts, under
# the final instance names (make handshake)
[frozen]
start = "build/handshake/frozen_start.odb"
keep = ["ports", "pins", "pin_order", "outline"]
