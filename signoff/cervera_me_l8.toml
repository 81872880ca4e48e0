# Sign-off configuration of the eight-lane Cervera-ME, one flat level
include = "signoff/cervera_me_l8.limits.toml"
design = "designs/cervera_me_l8.json"
patience = 3

[files]
synth = "build/l8/synth/cervera_me_l8.v"
def = "build/l8/pnr/final.def"
gds = "build/l8/pnr/final.gds"

# aged slow view, built by scripts/aged_view.tcl
[[corner]]
name = "SS_aged"
lib = ["build/views/SS_aged/asap7sc7p5t_*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/cervera_me.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cervera_me.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
lib = { SS_aged = "build/views/SS_aged/fakeregfile_128x64.lib", TT = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", FF = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { SS_aged = "build/views/SS_aged/fakeram7_64x256.lib", TT = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", FF = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/models/fakeram7_64x256.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fill_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer on every clock it acts on (cme_reset_sync)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fill_rst_n"]
modes = ["shift"]
reason = "the reset pins reach only the first flop of each reset synchronizer, and in shift scan_en holds every synchronized reset inactive, so no register is reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_block.u_owner.owns_q"]
reason = "core_owns levels reach the fill side through the two-flop synchronizer u_block.u_fill.u_owns_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_block.u_fill.loaded_q"]
reason = "fill_loaded levels reach the core through the two-flop synchronizer u_block.u_owner.u_loaded_sync"

[[crossing]]
scheme = "qualified"
from = ["u_block.u_fill.bad_q"]
reason = "the bad-load bits are held stable while fill_loaded is high, and the core takes them only when its synchronized fill_loaded rises"

# The derivative's own clock-tree targets (specification, Eight-lane
# derivative)
[[goal]]
figure = "clock_skew_ns"
max = 0.025

[[goal]]
figure = "port_skew_ns"
max = 0.030

# Outline fixed at the derivative's RTL freeze: a 165.78 by 110.70 um core
# and a die of 170.10 by 115.02 um (specification, Eight-lane derivative)
[[goal]]
figure = "die_area_um2"
max = 19565

# The default mutant draw holds none of the early stop's logic, so its three
# parts are broken here by hand: the threshold, the force to the centre and
# the sub-pel gate.
[[fault]]
name = "stop_threshold_512"
build = "sed -i 's/(256));/(512));/' rtl/cme_search_engine.sv"
fails = "bench"

[[fault]]
name = "stop_without_centre_force"
build = "sed -i 's/^    .refine_en (refine_go),/    .refine_en (refine_en_q),/' rtl/cme_search_engine.sv"
fails = "bench"

[[fault]]
name = "stop_without_subpel_gate"
build = "sed -i 's/^    .refine_en       (refine_go),/    .refine_en       (refine_en_q),/' rtl/cme_search_engine.sv"
fails = "bench"

# hand-off views, written by make l8-handoff and committed from the final
# layout
[[rebuilt]]
committed = "handoff/cervera_me_l8/cervera_me_l8.lef"
built = "build/l8/handoff/cervera_me_l8.lef"

[[rebuilt]]
committed = "handoff/cervera_me_l8/cervera_me_l8_SS_aged.lib"
built = "build/l8/handoff/cervera_me_l8_SS_aged.lib"

[[rebuilt]]
committed = "handoff/cervera_me_l8/cervera_me_l8_TT.lib"
built = "build/l8/handoff/cervera_me_l8_TT.lib"

[[rebuilt]]
committed = "handoff/cervera_me_l8/cervera_me_l8_FF.lib"
built = "build/l8/handoff/cervera_me_l8_FF.lib"
