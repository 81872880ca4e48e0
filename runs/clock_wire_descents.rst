Clock wire below M6 by descent (D14R, D16, SO11)
=================================================

Release 1.0 left 26.7 nm of planar clock wire below M6 on each way down
from the tree layers above the leaves (run D14, 18.09 um in 678 descents)
and release 1.1 32.2 nm (run D16, 26.99 um in 837). The record *Pins on the
kit's track grid (D15, D16)* ties the rise to release 1.1's deeper tree but
did not split it. ``scripts/clock_descents.tcl`` counts the same descents
as ``make clock-layer-check`` and gives each to the kind of pin that it
reaches, the pin nearest its lowest via.

D14R is release 1.0's layout built again: ``make build/pnr/final.def`` in a
clean clone of commit 856c291, at its 8 threads. Its final stage read
+30.1 ps and +5.9 ps, as D14 did, and the clock-layer check of that commit
read 18.09 um in 678 descents on it, as on D14. D16's routed DEF was kept
from the D16 run. SO11's is release 1.3's.

==============================  =====================  =====================  =====================
Descent at                      D14R (release 1.0)     D16 (release 1.1)      SO11 (release 1.3)
==============================  =====================  =====================  =====================
leaf buffer input               381, 16.4 nm           371, 17.7 nm           98, 18.1 nm
buffer input above the leaves   87, 29.7 nm            172, 35.7 nm           58, 24.0 nm
buffer output                   88, 51.6 nm            176, 53.9 nm           57, 50.8 nm
gate clock input                63, 57.3 nm            60, 54.0 nm            496, 31.6 nm
gate output                     59, 18.7 nm            58, 26.6 nm            32, 22.9 nm
all                             678, 26.7 nm           837, 32.2 nm           741, 30.3 nm
==============================  =====================  =====================  =====================

(descents, and planar wire below M6 for each). Of the rise of 5.5 nm a
descent from release 1.0 to 1.1:

* 2.9 nm is the mix. D16's counts at D14R's wire for each kind give
  29.6 nm a descent. Release 1.1's builder tree has twice the buffers above
  the leaves, and a buffer's output carries 52 to 54 nm and a buffer's input
  above the leaves 30 to 36 nm, against 16 to 18 nm at a leaf buffer's
  input, whose net is short.
* 2.6 nm is longer wire within the kinds: 1.03 um at the buffer inputs
  above the leaves (29.7 to 35.7 nm), 0.48 um at the leaf buffer inputs,
  0.46 um at the gate outputs and 0.40 um at the buffer outputs, less
  0.20 um at the gates' clock inputs. At the buffer inputs above the
  leaves, the small buffers (BUFx2 to BUFx5, 40 to 42 nm at their inputs on
  average) are 97 of D16's 172 against 38 of D14R's 87, which gives 2.4 of
  the 6.0 nm. The larger ones rose from 21 to 27 nm on average (BUFx12f
  from 19.6 to 34.1 nm, BUFx6f from 19.2 to 25.7 nm), which these counts do
  not explain.

Both trees came from the builder, which picked the sizes, and their tree
cells stood on aligned columns (616 of 618 in D14R, 537 of 538 in D16). The
pins on the kit's grid and the moved tracks are the same in D16 and
release 1.3. Release 1.3's planned tree has 58 buffers above the leaves
and 98 leaf buffers, and its 496 gates and copies at the leaves, whose
clock inputs carry 31.6 nm each, make up two thirds of its descents and
15.67 of its 22.46 um.
