.. ======================================================================
.. e2_functional_eco.rst
.. Record of the release 1.2 ECO on the routed databases
.. ======================================================================

=====================================
Run e2: Functional ECO of Release 1.2
=====================================

1 Run
=====

The ECO of release 1.2 (run e1, Detector Specification, section 3.7) was
applied by ``make signoff-eco`` in the clean clone of run s5. Both levels
start from release 1.1's routed database, rebuilt in the same clone. The
lane's patch changes the inputs of the registers ``decide_armed``,
``decide_reach`` and ``decide_stale`` of the chain combiner, and the top's
the reset logic of the ``ltf_thresh`` bits of the register file, its
shadow and the radio-side configuration (bits 4 to 7, 12 registers). No
register is added, so scan chains and clock trees stay. The top then read
the ECO lane's views, each corner written in a run of its own.

2 Results
=========

The following table compares the ECO's databases with release 1.1's. The
cell and net counts are the frozen check's of run s5, and the slack its
worst at any corner (setup at SS, hold at FF).

=================================  ==================  ==================
Item                               bwdet_lane          bwdet_top
=================================  ==================  ==================
Cells added                        40                  30
Cells removed                      15                  14
Cells resized, moved               0, 0                0, 0
Nets routed again                  110                 105
Hold and setup repair              nothing to repair   nothing to repair
Setup, release 1.1 / 1.2           +151.1 / +151.1 ps  +17.0 / +17.0 ps
Hold, release 1.1 / 1.2            +6.0 / +6.0 ps      +10.3 / +10.3 ps
Frozen ports, pins, order,         unchanged           unchanged
outline, clock tree
Equivalence with the patched RTL   proved              proved
=================================  ==================  ==================

Detection at the reset values rose from 83.7% to 100% for four antennas
at 20 dB on the model (run e1), and the RTL case ``four_antenna`` detects
31 of its 32 PPDUs, as the model does.

3 Failures on the Way
=====================

The first patch matched nets by their values under 4,096 random patterns
alone. A register write of ``LTF_CFG`` needs a full address, which no
pattern gave, so the write mux matched the register's hold path and the
top's equivalence check failed on ``reg_ltf_thresh[4]`` to ``[7]``. A net
is now taken from the release only when it and its whole cone were
exercised by 16,384 patterns, and both levels prove equal.

The first ECO stage joined new logic to the input port nets ``hresetn``
and ``ahb_hwdata[7]`` ahead of their port buffers. Run s5's first top
sign-off failed its electrical check on them (port_buffers) and read a
hold slack of +3.8 ps on the new path from ``hresetn``. The stage now
joins an input behind its buffer, as the release's logic does, and the
top's hold slack is back at +10.3 ps.

The layout tool's hold repair padded 107 endpoints of the lane that met
hold narrowly, with a positive margin. The ECO's repair takes a margin
just under zero and changes nothing where hold is met.
