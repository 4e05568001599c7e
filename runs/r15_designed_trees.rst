Clock trees of the partitions
=============================

Both partitions had a mean insertion delay of about 500 ps at SS, most of it a chain of BUFx16f delay buffers at
the root. This record follows the trees of kfd_screen and kfd_refine through the changes that removed that chain,
with the placement of each partition unchanged within a round, at SS unless a line says FF.

Where the chain came from
-------------------------

The tree builder treats clock gates as macro sinks. It builds a tree under each gate's net first, then one tree for
the gates and one for the free-running registers (``clk_regs``), and delays the registers' tree until it matches the
gates' subtrees. Traced on kfd_screen's tree of r12 (``scripts`` of this record's round, placement parasitics)::

   free registers:  n=2232 mean=494.2 min=429.2 max=571.1
   gated registers: n=6691 mean=498.1 min=418.4 max=544.7
   gates: 127, clock pins at 338 to 452 ps
   port -> delaybuf_57 ... delaybuf_65 (9 buffers, 277 ps) -> clkbuf_regs_0_clk -> 5 levels -> register at 571 ps

Each gate drove a median of 22 and up to 386 registers, 24 of them spread over more than 80 um, so its subtree had
two or three levels of its own below the gate's 30 to 40 ps.

The design of the trees
-----------------------

Three trial trees of kfd_screen, from one placement, tested the cause before the flow changed:

.. list-table::
   :header-rows: 1

   * - trial
     - gated registers (mean, range)
     - free registers (mean, range)
     - buffers
     - clock-pin slew, worst
   * - r12 flow (one gate for each enable)
     - 498.1, 418 to 545
     - 494.2, 429 to 571
     - 66 delay buffers
     - 104 ps at TT (sign-off)
   * - gates copied for groups of 24 within 25 um, stock tree under every gate net
     - 397.7, 356 to 424
     - 403.2, 337 to 468
     - 1,611 and 89 delay buffers
     - 46 ps at SS
   * - the same, tree only on the clock's own net
     - 346.2, 302 to 396
     - 334.2, 268 to 398
     - 255, no delay buffers
     - 82 ps at SS (gate nets of 23 registers on ICGx4)
   * - the same with ``-no_insertion_delay``
     - 376.6, 266 to 463
     - 298.2, 280 to 382
     - 1,497
     - 62 ps at SS

The flow now builds the tree this way (``flow/common/cts.tcl``). Each clock gate is copied once for every group of at
most 16 of its registers within 20 um, found by splitting the registers at the median of the wider axis, and each
copy stands in the middle of its group and drives it directly. A copy's size follows its group (ICGx2 up to 4
registers, ICGx3 up to 8, ICGx4 up to 12, ICGx5 up to 16, all LVT), so that its clock slew at SS stays near 65 ps.
The copies' test enables join the nearest scan-enable leaf, and their enable nets are repaired before the tree is
built. The tree builder then builds a tree only on the clock's own net, with the gates as sinks beside the
registers, so that a gated register is one gate below a leaf as a free-running register is one leaf buffer below
it. Memories keep their leaves of their own.

Tried and left out: a root buffer beside the clock port, which was meant to take the port's 95 ps of wire off the
kit's BUFx4; the mean rose by 11 ps, since the wire to the tree's first buffer stayed and a stage was added.

Results at the clock tree stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - kfd_screen, r12
     - kfd_screen, this record
     - kfd_refine, r12
     - kfd_refine, this record
   * - clock gates (copies)
     - 127
     - 127 (587 copies)
     - 141
     - 141 (1,301 copies)
   * - gated registers, mean and range
     - 498.1, 418 to 545
     - 348.1, 318 to 386
     - mean of all registers 502
     - 381.1, 346 to 414
   * - free-running registers, mean and range
     - 494.2, 429 to 571
     - 333.2, 277 to 379
     - (not split)
     - 368.7, 342 to 405
   * - delay buffers at the root
     - 66
     - 0
     - a chain of about ten
     - 1

The enables of the merge table's gates in kfd_refine reached their copies without repair in a first run, and timing
repair after the tree started at -597 ps and had not finished after 20 minutes; with the enable nets repaired first
it started at -158 ps on kfd_screen and ran as before.

Output registers and the port buffers
-------------------------------------

With the gates copied, a port register's group has a gate of its own, and the step of r12 moved such gates onto
higher tree nets for an early clock. Within 40 um the taps won almost nothing, because each new load slowed the tap
net: ``u_surv_gate.u_icg`` on ``clknet_4_10_0_clk`` saw its clock pin at 304.9 ps against an estimate that had put
its registers 41 ps early. Single registers on new leaves came out up to 69 ps early in kfd_refine, past the 47 ps
that the port registers may spread. The early clock is therefore off (``port_clock_offset 0``).

A round without the output port buffers (commit 9f90a72) took the worst output at placement, with ideal clocks, from
-5.5 to -0.1 ps in kfd_screen and from -21.9 to +0.9 ps in kfd_refine. Sign-off asks for a buffer at every port that
switches, so the buffers are back (commit 0058c0a), in LVT. The output path of a link is then clock-to-output of
SDFHx1 (101 to 118 ps at SS), the inverter after QN and the port buffer, in the 207 ps that the 75% budget and the
30 ps uncertainty leave.

After the tree, setup repair ended with every endpoint met (+0.45 ps), and the hold repair that followed left the
survivor outputs 22 to 25 ps short: their inverters were INVx1 RVT again. A setup repair run on that database
sized them to INVx2 LVT and met them (+2.2 ps on ``surv_data[127]``), so global routing now repairs setup once more
after hold repair and the input delay cells, keeping every buffer that those put in.

Global routing
--------------

Global routing takes 45% of M2 and 35% of M3 off their capacity in kfd_screen (0.25 before on every layer), since
the first detailed-routing pass of r12 left 14,904 violations, most of them end-of-line keep-outs and shorts on M2
and spacing on M3. kfd_refine's global route did not converge in 25 minutes with those settings, and with 35% and
30% it stopped on GRT-0116 with one to three tracks of overflow at four spots on the west edge (x = 6.3 um, y = 231
to 238 um), where the survivor links' pins on M4 and M6 enter; the tool's own line was::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%

It now uses 30% on M2 and M3 and 18% on M4 to M6 (commit fb7f053), and routes without overflow.

A first global route of kfd_screen (commit 9f90a72, without a buffer distance in the tree) had a hold miss of
-30.7 ps at FF that was skew: ``readout_tail[53]`` was clocked 114 ps after its launching register, through
``clkbuf_leaf_13_clk``, whose input wire ran 90 um from ``clkbuf_4_4_0_clk`` at (98, 123) to (32, 99) without a
buffer. The tree builder now puts a buffer at least every 40 um along its branches (commit 0058c0a).

The round of commit 0058c0a
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - kfd_screen
     - kfd_refine
   * - clock tree: gated, free-running registers (mean, SS)
     - 337.8 ps (301 to 376), 341.2 ps (273 to 384)
     - 381.9 ps (347 to 415), 371.3 ps (351 to 414)
   * - clock tree: setup, hold after repair
     - -29.9 ps (hit_data outputs), -24.4 ps (tile_data inputs, FF)
     - -27.5 ps, -32.8 ps
   * - global route: input delay cells, inputs left without setup for one
     - 184, 160
     - 229, 377
   * - global route: setup, hold
     - -43.9 ps (``written_landmarks[60]``; survivor outputs -20.3 ps), -22.4 ps (tile_data inputs)
     - -265.2 ps (det_data outputs), -21.4 ps (survivor inputs)
   * - detailed route
     - 61 minutes on 8 threads (55 in routing), 11,902 violations after the first pass, then 1,431, and none at the
       end; 21 GB
     - see below
   * - finish, extracted: setup, hold, design area
     - +28.7 ps (TNS 0), -22.1 ps at the inputs of lane 1's node memory at FF, 18,231 um2
     -

kfd_screen's detailed route took 61 minutes against 143 in r12, with fewer violations after each pass (11,902 against
14,904 after the first, 1,431 against 2,108 after the second); the machine also carried less load than in r12.
Setup gained 72 ps between global routing and extraction.

At global routing kfd_screen had 27 pins over the 320 ps slew limit, worst 498 ps at the scan-enable pins of lane 0's
``out_data`` registers: their net (``net2808``, 21 loads over 38 x 72 um) is driven by ``wire2808``, a BUFx24 that
design repair put in, and repair at global routing left it. The finish stage's own check reads no slew violation on
the extracted wires; sign-off has the last word.

kfd_refine's detection outputs were 265 ps short at global routing. Their pins stood on the east edge beside the node
memory at its foot (x 75.7 to 109.0 um, y 1.1 to 47.9 um), so the port buffer (``output6682`` at (103.0, 55.9)) and
the inverter before it (``_30418_`` at (73.4, 26.5)) stood on either side of the memory, joined by about 60 um of
wire (146 ps at SS, 454 ps of slew). The pins now stand just above that memory, beside the 16.5 um strip that the
narrower leaf memories leave free at the east edge (y 49.9 to 89.9 um, commit 4f61289); a trial floorplan stage on that
placement put them at y = 75.5 to 89.9 um. That change needs kfd_refine rebuilt from its floorplan, and the
detailed route of this round's kfd_refine was run for its run time and figures only.

kfd_screen signed off
---------------------

``signoff run signoff/kfd_screen.toml --record`` on the routed database of this round (built at commit 0058c0a, run
on commit 4f61289, 30 minutes at ``-j 8``) said SIGNOFF FAIL with 24 checks passed. The clocks check passed in
every item and failed only on its pending row, under which nothing failed any more (removed since). Against r12:

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (commit 5a93d73)
     - this record
   * - mean clock arrival at the registers, SS / TT / FF
     - about 437 ps at SS
     - 280.6 / 215.6 / 182.0 ps
   * - port registers from their mean, SS
     - 57 ps (at most 47)
     - 22.9 ps
   * - clock-pin slew at TT
     - 104 ps on 1 pin
     - 41.6 ps worst
   * - setup, func SS
     - -27.7 ps on 25 lane endpoints, outputs -19.8 ps on 22
     - -8.6 ps on 15 endpoints, outputs -17.7 ps on 37 (TNS -0.19 ns)
   * - hold, SS / TT / FF
     - -30.2 ps at every corner on 156 to 168 link inputs
     - +11.7 ps / -5.1 ps on 28 / -15.6 ps on 133 (TNS -1.12 ns), link inputs
   * - slew over 320 ps, SS
     - 13 pins
     - 29 pins, worst 406 ps, in lane 0's readout registers
   * - static IR drop, VDD / VSS
     - 0.887% / 0.873% at 84.7 mW
     - 1.10% / 1.23% at 86.7 mW (at most 1.0%)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

.. image:: kfd_screen_route.png
   :alt: kfd_screen after routing, with its ten memories and M3

Equivalence, gate simulation (24 of 24), coverage, mutants and the goal on the die area passed. The scan shift
simulation passed on this database (four chains of 2,231 flops, with the capture check) once it had a model for
each clock-gate size that the tree stage now uses; its first run stopped on the missing ICGx3 and ICGx4 models.

The worst output, ``surv_data[28]``, has 196 ps from its register's clock to the required time and takes 212 ps:
SDFHx4 clock-to-QN of 100 ps into 8.1 fF, an INVx1 (RVT) of 42 ps, a placement buffer of 35 ps and the LVT port
buffer of 35 ps. The worst drop lies among the tree's buffers near (124, 36) um (``clkload164``,
``clkbuf_3_2_0_clk_regs``), where the tree now stacks branch buffers and gate copies; clock power is 6.5 mW of the
86.7 mW. The link inputs that miss hold at FF are those whose setup could not pay for a delay cell at global
routing (160 inputs). These are the next items, for an ECO on this database or the next round.

kfd_refine of this round was stopped in its detailed route after the first pass (pin access 10 minutes, first pass
41 minutes to 12,847 violations, on 8 threads beside other runs), since its detection pins had already moved for the
next round; it has not been signed off again.

kfd_refine was then rebuilt from its floorplan with the detection pins moved (commit 4f61289). With ideal clocks its
placement met setup (+0.5 ps, from -17.3 ps with the pins beside the node memory); after the tree (1,328 gate
copies, gated registers at a mean of 371.7 ps and free-running ones at 361.0 ps) setup was -9.3 ps (``det_data[46]``)
and hold -12.5 ps; at global routing the detection outputs no longer lead the list, but the survivor inputs do:
setup -53.7 ps (``surv_data_q[83]``, TNS -1.17 ns) after 427 input delay cells went in, each where the setup slack
was at least 60 ps, and hold -14.6 ps. The cells' setup check reads the timer right after each insertion, before
the new cell has a placed wire of its own, so it is optimistic by more than the 25 ps it was raised by; the input
step needs the wires estimated again after each cell, or the cells placed as part of the post-route ECO. This
database was not routed.
