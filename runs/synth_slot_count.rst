Slot count from the first synthesis
===================================

The first full-size synthesis (ORFS Yosys with ``read_slang``, hierarchy kept, WC corner,
LVT and SLVT, no adder map, ``-noabc``) ran at the planned 12 walk slots and gave 66,524
standard cells, 16,500 more than the planned 50,000. The crossbars came out larger than the
plan's estimates: the 16:1 response select of every walker is about 39 bits wide, and the
request crossbar's age order grows with the square of the walker count.

==============  ==============  =============
Unit            12 slots        8 slots
==============  ==============  =============
node_bank x16   17,248          17,248
rsp_xbar        16,131          10,479
walk_slot       11,922          7,728
req_xbar        12,164          7,543
verdict         3,607           3,813
result_fetch    3,163           3,032
req_intake      1,165           1,136
upd_port        485             459
core_regs       370             367
apb_regs        263             271
others          6               41
Total           66,524          52,097
Cell area       7,260 um2       5,558 um2
==============  ==============  =============

The banks and the periphery don't scale with the slot count, and the walkers and crossbars
scale with it, so 8 slots (52,097 cells) come nearest 50,000. 9 slots would give about
55,000. ``N_SLOTS`` is set to 8. The throughput targets scale in proportion: 4.5 cycles per
IPv4 pair and 9 per IPv6 pair at 8 slots, against estimates of 3.4 and 6.9 without
conflicts.

At 5,558 um2 of cells the 46% outline is about 228.6 um wide, so the macro channels are
(228.6 - 167.2) / 5 = 12.3 um, just above the 12 um floor.

Commands: ``make -f flow/flow.mk synth REV=...`` with ``N_SLOTS`` at 12 and at 8 (4 threads,
7.3 and 5.1 minutes). The 8-slot figures per unit come from ``flow/scripts/unit_cells.py``;
the 12-slot figures from Yosys ``stat`` on the same netlist form.
