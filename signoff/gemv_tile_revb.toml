# ----------------------------------------------------------------------------
# gemv_tile_revb.toml
# Revision B tile sign-off configuration
# ----------------------------------------------------------------------------

include  = ["signoff/gemv_tile.limits.toml", "signoff/gemv_tile_bumps.toml"]
name     = "gemv_tile-revb"
design   = "designs/gemv_tile_revb.json"
patience = 4


[files]
synth = "build/gemv_tile_revb/synth/gemv_tile.v"
odb   = "build/gemv_tile_revb/final/gemv_tile.odb"
gds   = "build/gemv_tile_revb/final/gemv_tile.gds"

# release 1.0's final tile, whose pins, outline, cells and clock tree stay.
# The exceptions are the cells that the netlist stage sweeps, with the
# names that this check prints, and the four new registers.
[frozen]
start  = "build/gemv_tile/final/gemv_tile.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ahb_registers._456_",
    "u_ahb_registers._457_",
    "u_ahb_registers._458_",
    "u_ahb_registers._459_",
    "u_ahb_registers._460_",
    "u_ahb_registers._461_",
    "u_ahb_registers._462_",
    "u_ahb_registers._470_",
    "u_ahb_registers._471_",
    "u_ahb_registers._472_",
    "u_ahb_registers._478_",
    "u_ahb_registers._479_",
    "u_ahb_registers._480_",
    "u_ahb_registers._481_",
    "u_ahb_registers.g_bist_fail_sync[1].u_sync._3_",
    "u_ahb_registers.g_error_sync[1].u_sync._3_",
    "u_ahb_registers.g_status_sync[1].u_sync._3_",
    "u_ahb_registers.u_sender._174_",
    "u_command_control._256_",
    "u_command_control._257_",
    "u_command_control._258_",
    "u_command_control._261_",
    "u_command_control._364_",
    "u_command_control._365_",
    "u_command_control._366_",
    "u_command_control._369_",
    "u_command_control._370_",
    "u_command_control._371_",
    "u_command_control._386_",
    "u_command_control._387_",
    "u_command_control._388_",
    "u_command_control._389_",
    "u_command_control._390_",
    "u_command_control._391_",
    "u_command_control._398_",
    "u_command_control._399_",
    "u_command_control._401_",
    "u_command_control._402_",
    "u_command_control._423_",
    "u_command_control.u_fabric_receiver._122_",
    "u_command_control.u_tap_receiver._51_",
    "u_jtag_tap._339_",
    "u_jtag_tap._340_",
    "u_jtag_tap._450_",
    "u_jtag_tap._451_",
    "u_jtag_tap._452_",
    "u_jtag_tap.u_sender._32_",
    "u_jtag_tap.u_sender._33_",
    "u_jtag_tap.u_sender._34_",
    "u_jtag_tap.u_sender._35_",
    "u_jtag_tap.u_sender._36_",
    "u_jtag_tap.u_sender._37_",
    "u_jtag_tap.u_sender._38_",
    "u_jtag_tap.u_sender._40_",
    "u_jtag_tap.u_sender._41_",
    "u_jtag_tap.u_sender._42_",
    "u_jtag_tap.u_sender._43_",
    "u_jtag_tap.u_sender._44_",
    "u_jtag_tap.u_sender._45_",
    "u_jtag_tap.u_sender._46_",
    "u_jtag_tap.u_sender._47_",
    "u_jtag_tap.u_sender._48_",
    "u_jtag_tap.u_sender._49_",
    "u_jtag_tap.u_sender._50_",
    "u_jtag_tap.u_sender._51_",
    "u_jtag_tap.u_sender._57_",
    "u_jtag_tap.u_sender._58_",
    "u_jtag_tap.u_sender.u_acknowledge_sync._3_",
    "u_jtag_tap.u_sender.u_remote_reset_sync._3_",
    "u_vector_loader._722_",
    "u_vector_loader._723_",
    "u_vector_loader._724_",
    "u_vector_loader._725_",
    "u_vector_loader._726_",
    "u_vector_loader._727_",
    "u_vector_loader.place6641",
    "u_ahb_registers.hresp$_SDFF_PN0_",
    "u_command_control.bist_hold$_SDFFE_PN0P_",
    "u_jtag_tap.u_sender_reset.first_stage$_DFF_PN0_",
    "u_jtag_tap.u_sender_reset.reset_n_out$_DFF_PN0_",
]
reason = "the ECO sweeps the cells of the release cones that revision B replaces (ERROR response, read-data bit 1, the IDCODE version bits, the BIST step and act_ready, and the TAP command sender's inputs), as eco/netlist.tcl lists them in its changes report, and adds the hresp register to the fabric_clk tree, bist_hold to the core_clk tree and the two flops of the TAP sender's reset synchronizer to the tck tree"

# ECO bounds. The patch's synthesized cones hold 199 cells without their
# synthesis buffers, plus five port buffers and four new registers, and hold
# repair on the corrected partition views pads about 64 partial-sum
# endpoints with one or two cells each (270 cells in all in run 13). Each
# new cell brings about two nets, and the route frees nets that cross new
# cells or meet rerouted ones (700 in run 13's route stage).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "nets_rerouted"
max    = 1500

# ports that the specification gives no budget: the AHB-Lite reset, scan,
# and every port in shift mode
[[timing.port]]
name     = "fabric_rst_n"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 1.25]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# modes, one SDC whose mode follows SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/gemv_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemv_tile.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gemv_tile.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/gemv_tile.sdc"]

# memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram_fault_package.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram_fault_package.sv", "tb/fakeram7_256x256.sv"]

# hardened partition, placed four times
[[macro]]
name = "gemv_partition"
lef  = "build/gemv_partition/final/gemv_partition.lef"
gds  = "build/gemv_partition/final/gemv_partition.gds"
lib  = { slow = "build/gemv_tile_revb/partition_views/gemv_partition_slow.lib", typical = "build/gemv_tile_revb/partition_views/gemv_partition_typical.lib", fast = "build/gemv_tile_revb/partition_views/gemv_partition_fast.lib" }

# scan, added after placement; the RTL ties the scan outputs low
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after global placement"

# coverage exclusions
[[coverage.exclude]]
module = "handshake_receiver"
text   = ["default: state_next = SETTLE;"]
reason = "unreachable: reset loads SETTLE and every other arm assigns one of the five named states, so the three unused codes of the 3-bit state are never held"

# structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a top scan chain changes clock domain"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the AHB-Lite slave answers NONSEQ and SEQ transfers alike, ignores burst and protection types, and its registers hold at most ten bits"

[[allow]]
what   = "constant_output"
names  = ["hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "these read-data bits are 0 in ID and REVISION and held by no other register"

# clock-domain crossings
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift", "capture"]
reason = "scan test bypasses the core reset synchronizer with test_mode, so the tester drives every core reset directly and changes it only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers.u_sender.request", "u_jtag_tap.u_sender.request", "u_command_control.u_fabric_receiver.acknowledge", "u_command_control.u_tap_receiver.acknowledge", "u_command_control.error", "u_bist_controller.bist_busy", "u_bist_controller.bist_done", "u_bist_controller.bist_fail", "u_bist_controller.bist_fail_any", "u_result_streamer.results_pending", "u_row_sequencer.gemv_busy", "u_vector_loader.vector_ready"]
reason = "four-phase command requests and acknowledges, and status and error bits that are stable when their done flag is read, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.u_sender.payload"]
to     = ["u_command_control.u_fabric_receiver.command_payload"]
reason = "the command fields are held from before the request rises until the acknowledge falls, and the receiver loads them only on its synchronized request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage"]
reason = "the asynchronous core reset enters through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_command_control.u_tap_receiver.u_remote_reset_sync.first_stage"]
reason = "the core side of the TAP handshake receives the TAP reset through a two-flop synchronizer and holds its half idle while it is asserted"

[[crossing]]
scheme = "other"
from   = ["u_core_reset.third_stage"]
to     = ["u_jtag_tap.u_sender_reset.*"]
reason = "the core reset clears the TAP's command sender through a synchronizer that asserts at once and releases on the second tck edge, so that the sender is clear from power-up whether or not trst_n was asserted"

[[crossing]]
scheme = "reset"
from   = ["u_ahb_registers.fabric_reset_n_out", "u_core_reset.third_stage"]
reason = "each side of a handshake receives the other side's reset through a two-flop synchronizer and holds its half idle while it is asserted"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_jtag_tap.*"]
reason = "IEEE 1149.1 clears the TAP asynchronously with trst_n, which the tester asserts and releases with tck stopped"

[[crossing]]
scheme = "other"
from   = ["u_ahb_registers.*"]
to     = ["scan_out"]
reason = "the chain that holds the fabric_clk registers ends in them, and scan_out carries chain data only in shift mode, where the tester runs both clocks in one phase"
