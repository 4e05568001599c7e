kfd_screen at placement
=======================

Placement is timed at the slow corner with ideal clocks, 5% OCV on cells and nets and 10% on the memories. The
figures move with the RTL, which changed between the runs below; each row names what the flow changed.

.. list-table::
   :header-rows: 1

   * - run
     - flow change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - a
     - first netlist, cells named by Yosys
     - -349
     - -426
     - 
   * - b
     - flops named after their registers
     - -180
     - -197
     - 1,548
   * - c
     - scan ports at half the period
     - -212
     - -187
     - 
   * - d
     - same flow, later RTL
     - -161
     - -17.6
     - 291
   * - e
     - parallel-prefix carries, scan enable free in the flow
     - -1,259
     - -4,646
     - 
   * - f
     - scan enable buffered as a tree
     - -115
     - -5.8
     - 307
   * - g
     - same flow, later RTL
     - -160
     - -4.7
     - 255
   * - h
     - same flow, later RTL
     - -78
     - -0.19
     - 6
   * - i
     - output registers moved to their pins
     - -190
     - -0.53
     - 7
   * - j
     - only registers with no other load moved
     - -139
     - -0.28
     - 6
   * - l
     - same flow and RTL as j
     - -139
     - -0.28
     - 6

Run a could not be read: abc had renamed every flop. Synthesis now runs ``rename -wire`` before mapping, so each
flop carries its register's name.

Run b failed on two patterns in both lanes::

   g_lane[0].u_lane/end_threshold[10]$_DFF_P_ -> u_landmarks.g_slot[5].value[35]   -176.3
   g_lane[0].u_lane/phase[6]$_SDFF_PN0_      -> end_sums[90]                       -179.7

The first was the 22-bit stage-end compare in the issue cycle, 600 ps from the flop to the pass bit, which then
steered the slot's landmarks, the ring, the window queue and the node memory address in the same cycle. The second
was the one-hot slot phase driving several hundred mux selects through five buffer levels, 430 ps before the first
gate. Both went back to the RTL, which now registers the pass bit (``end_pass``).

Run d left the leaf score sum as the worst path, in both lanes::

   g_lane[1].u_lane/u_leaf_path.end_base_score[0]$_DFF_P_ -> out_data[219]   -160.7

Its 22-bit add was a ripple carry through about twenty cells (MAJx2, OA211, OA31, 50 ps each), 930 ps in all.
The flow caused it: Yosys maps carries as a ripple unless it is given another carry map. Synthesis now takes the
Kogge-Stone map, for 218 more cells (0.7%).

The output registers of the hit and survivor links (hit_data, surv_data) missed their 206 ps by up to 27 ps. They sat
with the link logic in the shared channel, 60 to 100 um from the east-edge pins, and were left for repair after the
clock tree until run i.

Run d also showed the scan enable unbuffered: 7,599 SE pins on one net, with 70 ns of slew. The functional mode holds
scan_en at zero by case analysis, and repair leaves a constant net alone. For run e the flow lifted that case analysis
after reading the constraints, so that repair would buffer the net and time the shift paths with the rest (the
sign-off modes keep their case analysis). Repair then strung the net into one chain of some 35 BUFx16f buffers, and
the last SE pins saw the enable 2.1 ns after the clock edge::

   scan_en (in) -> wire1002 -> load_slew1000 -> load_slew999 -> ... -> u_sums.g_slot[2].value[61]/SE   -1258.8

For run f the flow builds the tree itself after the first global placement: a BUFx6f for each 10 um bin of SE and
clock gate pins, and a BUFx12f for each 50 um bin of those (165 and 16 buffers for 8,516 pins). Its insertion delay
of about 430 ps still missed by 80 ps against half the period outside. The enable changes only between the shift and
capture phases, so the constraints now give its tree the whole period. From run f on, the table's figures are timed
with the functional mode's case analysis, as sign-off times them.

Run g's worst path is an output of the hit link::

   hit_valid$_DFF_P_ -> INVx1 (116 ps into 26 um of wire) -> BUFx3 -> hit_valid   -160.1

SDFHx1 has only an inverted output, so every output register drives its port through an inverter, and this one stood
about 60 um from its pin. The remaining misses were in the lanes, from ``readout_shift[0]`` to ``out_data[69]``
(-98 ps) and in 160 bits of the landmark slots. They went back to the RTL.

In run h the RTL had taken the lane paths out, and only six output ports missed, all of them registers left with
their fan-in in the shared channel::

   surv_valid (output)     205.75  284.22  -78.47 (VIOLATED)
   hit_data[3] (output)    205.75  254.97  -49.22 (VIOLATED)
   hit_valid (output)      205.75  248.42  -42.67 (VIOLATED)

For run i the flow moved each output port's driver, and the register behind it when the driver is an inverter or a
buffer, next to the pin after global placement, and let detailed placement legalize them. The register's own fan-in
has the whole period, against a quarter for the port. It made the worst port worse (hit_data[3] from -49 to -190 ps):
that register's output and its inverter also feed the link's own logic, and the move stretched those wires instead::

   hit_data[3]$_DFFE_PP_/QN (17.3 fF, 189 ps) -> INVx2 (15.1 fF, 142 ps) -> BUFx6f -> hit_data[3]   -189.6

From run j only a register whose output and inverter drive the port alone is moved (270 cells). The six ports that
still miss all have a register that also feeds logic inside. A register of their own for each port, duplicated in
the RTL, would let them move too; repair after the clock tree can otherwise split their loads.

Global routing of run d on M2 to M6 found no overflow (usage 19%, 406 mm of wire).
