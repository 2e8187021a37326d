First synthesis and the choice of K
===================================

The tile was synthesized at K = 12, 13, 14 and 16 before K was fixed, to set K
to the value whose cell count comes nearest the requirements' estimate of
26,000 cells per tile. Each unit was synthesized on its own with the ASAP7 SS
Liberty (LVT, the flow's cells kept out of use, ``abc -D 880``). The counts
are ASAP7 cells after mapping, without scan, placement buffers or the clock
tree.

=====================  ===============  ===============  ===============  ===============
Unit (cells / flops)   K = 12           K = 13           K = 14           K = 16
=====================  ===============  ===============  ===============  ===============
lrj_dist_unit (x K)    20,232 / 1,092   21,918 / 1,183   23,604 / 1,274   26,976 / 1,456
lrj_min_tree           6,150 / 444      7,234 / 500      8,279 / 590      10,835 / 739
lrj_merge              6,335 / 584      6,335 / 584      6,335 / 584      6,335 / 584
lrj_dist_array         4,110 / 1,326    4,797 / 1,547    5,537 / 1,785    7,176 / 2,312
lrj_capture            4,163 / 979      4,442 / 1,037    4,655 / 1,095    5,158 / 1,211
lrj_cluster_array      3,176 / 744      3,482 / 806      3,734 / 868      4,182 / 992
lrj_jet_queue          1,110 / 254      1,110 / 254      1,110 / 254      1,110 / 254
lrj_step_ctrl          641 / 129        683 / 135        727 / 141        768 / 153
lrj_tile_stream        443 / 152        443 / 152        443 / 152        443 / 152
Whole tile             43,231 / 5,736   46,993 / 6,230   50,629 / 6,775   58,575 / 7,885
=====================  ===============  ===============  ===============  ===============

K = 12 was chosen, the lowest value the specification accepts, because every
K in the range gives far more than 26,000 cells. The twelve distance units
alone hold 20,000 cells, since each one has two 11-bit squares, a 21-bit
conversion to the distance code and an 11 by 11 bit mantissa product. The
plan's unit count (about 7,000 flops and 33,000 cells at K = 16) was an
estimate before the arithmetic was fixed bit for bit. Getting near 26,000
would need fewer distance units, each used twice per step, which the fixed
16-cycle step has no cycle for, so the schedule would change. That is an
architecture change and has not been made.

The flow's own flat synthesis of the committed RTL (Booth multipliers,
Kogge-Stone carries, flops mapped for their scan twins) gives, at K = 12:

================================  ========
Figure                            Value
================================  ========
Tile cells (flat)                 47,264
Tile flops                        5,873
Tile clock gates                  102
Tile area                         6,167 um2
Tile scan netlist area            6,596 um2
Top's own cells (tile as a box)   29,233
Top's own flops                   15,149
================================  ========

The top's own count is about twice the plan's estimate of 14,000 cells. The
two 64 by 80-bit row FIFOs of the framer and the two 32 by 64-bit FIFOs of the
output stage hold 14,336 bits, 10,240 of them in the framer. They were sized
to hold the worst-case event of the specification, which the plan's 32-word
FIFOs could not. The storage is gated by one clock gate per FIFO entry and
read through one-hot pointers; without those, the top came to 39,600 cells.

With K = 12 the design has about 12 x 47,300 + 29,200 = 596,800 cells before
placement, against the requirements' estimate of about 326,000. This is listed
as open in the README. The tile's locked planned size of 52,000 cells allows
78,000 synthesized cells, so the size check of the sign-off command passes.
