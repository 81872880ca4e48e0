# Sign-off configuration of Cervera-ME, one flat level
include = "signoff/cervera_me.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cervera_me.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
from = ["u_owner.owns_q"]
reason = "core_owns levels reach the fill side through the two-flop synchronizer u_fill.u_owns_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.loaded_q"]
reason = "fill_loaded levels reach the core through the two-flop synchronizer u_owner.u_loaded_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fill.bad_q"]
reason = "the bad-load bits are held stable while fill_loaded is high, and the core takes them only when its synchronized fill_loaded rises"

# Release 1.3's own targets, kept by release 1.5, beside the locked limits:
# the planned clock tree's skew and port registers, setup no worse than
# release 1.2's, and power and cell area below release 1.2's (specification,
# Clock schedule and tree, and Power at its cause)
[[goal]]
figure = "clock_skew_ns"
max = 0.025

[[goal]]
figure = "port_skew_ns"
max = 0.030

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "power_mw"
max = 111.98

[[goal]]
figure = "cell_area_um2"
max = 9155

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

# hand-off views, written by make handoff
[[rebuilt]]
committed = "handoff/cervera_me.lef"
built = "build/handoff/cervera_me.lef"

[[rebuilt]]
committed = "handoff/cervera_me_SS_aged.lib"
built = "build/handoff/cervera_me_SS_aged.lib"

[[rebuilt]]
committed = "handoff/cervera_me_TT.lib"
built = "build/handoff/cervera_me_TT.lib"

[[rebuilt]]
committed = "handoff/cervera_me_FF.lib"
built = "build/handoff/cervera_me_FF.lib"
