# Sign-off configuration of ECO 1 on release 1.1's routed layout: the early
# stop of the bilateral search
include = "signoff/cervera_me.limits.toml"
name = "cervera_me-eco1"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/cervera_me.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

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
reason = "in shift the synchronized resets are held inactive by scan_en, so the reset pins reach no register"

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

# release 1.1's routed layout, rebuilt by make from the frozen scripts (the
# database itself is in a newer schema than the sign-off command reads)
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 1000

# the patched testbench must fail on release 1.1's search engine
[[fault]]
name = "released_search_engine"
build = "cp rtl/cme_search_engine.sv build/eco1/src/rtl/cme_search_engine.sv"
fails = "bench"

# The default mutant draw holds none of the early stop's logic, so its three
# parts are broken here by hand: the threshold, the force to the centre and
# the sub-pel gate.
[[fault]]
name = "stop_threshold_512"
build = "sed -i 's/(256));/(512));/' build/eco1/src/rtl/cme_search_engine.sv"
fails = "bench"

[[fault]]
name = "stop_without_centre_force"
build = "sed -i 's/^    .refine_en (refine_go),/    .refine_en (refine_en_q),/' build/eco1/src/rtl/cme_search_engine.sv"
fails = "bench"

[[fault]]
name = "stop_without_subpel_gate"
build = "sed -i 's/^    .refine_en       (refine_go),/    .refine_en       (refine_en_q),/' build/eco1/src/rtl/cme_search_engine.sv"
fails = "bench"

# hand-off views of release 1.2, written by make eco-handoff
[[rebuilt]]
committed = "handoff/cervera_me.lef"
built = "build/eco1/handoff/cervera_me.lef"

[[rebuilt]]
committed = "handoff/cervera_me_SS_aged.lib"
built = "build/eco1/handoff/cervera_me_SS_aged.lib"

[[rebuilt]]
committed = "handoff/cervera_me_TT.lib"
built = "build/eco1/handoff/cervera_me_TT.lib"

[[rebuilt]]
committed = "handoff/cervera_me_FF.lib"
built = "build/eco1/handoff/cervera_me_FF.lib"
