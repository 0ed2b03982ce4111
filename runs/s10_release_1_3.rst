.. ======================================================================
.. s10_release_1_3.rst
.. Record of the release 1.3 sign-off and hand-off at one commit
.. ======================================================================

=================================================
Run s10: Release 1.3 Signed Off and Handed Off
=================================================

1 Run
=====

Run s9 signed off release 1.3's layouts at commit a1fe1a3, and its
hand-off was then built in the same clone at commit 6b2626a, which adds
the per-corner standalone constraints, the clock context and its check.
Commit 9b06f98 adds two more hand-off products to those: the chip
wrapper check now reads hold at FF as well as setup at SS, and the
hand-off holds ``bwdet_top.model_context.sdc``, the multicycle paths for
a chip that times the top by its timing models, whose reading the check
also judges (section 3). No RTL, constraint of the layout or layout step
changed from a1fe1a3. Run s10 is the release run of 9b06f98, so that the
sign-off and the hand-off of release 1.3 come from one commit.

``make signoff RELEASE=1 THREADS=8 KEEP_GOING=1`` and then ``make handoff
THREADS=8`` were run once on a fresh clone of commit 9b06f98, with an
empty ``build/``, beside the folder of the locked limits. Their summaries
follow.

::

    make signoff at 9b06f98, threads 8, flags '--release', ECO '0'
    PASS  lane_build                   66 s
    PASS  top_build                   214 s
    PASS  lane_signoff                886 s  SIGNOFF PASS bwdet_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  top_signoff                1829 s  SIGNOFF PASS bwdet_top: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lane_floorplan                2 s
    PASS  top_floorplan                 3 s
    PASS  lane_crossings               41 s
    PASS  top_crossings               329 s
    PASS  lane_flat_timing             63 s
    PASS  top_flat_timing             582 s
    PASS  lane_clocks                   4 s
    PASS  top_clocks                    6 s
    PASS  lane_scan_shift               7 s
    PASS  top_scan_shift               16 s
    PASS  four_state                    0 s
    PASS  top_survivors              3245 s  SIGNOFF PARTIAL bwdet_top (not signed off): 5 passed; not run: ...
    make signoff: PASS, every step passed in 6240 s

    PASS  flat SS setup reading, 3 of 3 port paths span 4 root periods, no exception, ...
    PASS  model SS setup reading with bwdet_top.model_context.sdc, 3 of 3 port paths span 4 root periods
    PASS  flat FF hold reading, 3 of 3 port paths held at their launch edge, no exception, ...
    PASS  model FF hold reading with bwdet_top.model_context.sdc, 3 of 3 port paths held at their launch edge
    crossings: PASS SS, 15664 pairs, worst 34.9 ps, 0 over 80 ps
    crossings: PASS FF, 15664 pairs, worst 24.1 ps, 0 over 80 ps
    handoff: PASS, views in build/handoff

The hand-off took 249 s. Each of the 12 standalone SDC files read back
at its own corner with every object matched, and the lane's pins stood
in the documented order. The top's one-thread function run tried each
survivor; its spread proof of mutant 104 ran for about 44 s and ended
undecided within the prover's limit, as in s9, so mutant 104 stays a
listed survivor.

2 Same Layouts as Run s9
========================

The routed DEF files, final netlists and SS and FF parasitics of both
levels are byte-identical to those of run s9, and so are the top's and
the lane's abstracts in the hand-off, which were identical to release
1.2's. ``scripts/release_compare.py`` printed the table of the s9 record,
section 3, for s9 against s10: all 54 items (setup and hold of each
level, mode and corner, flat timing, crossings, skew, insertion delay,
IR drop and power) are equal, with no margin lost. Of the 109 figures of
the lane's sign-off report and the 112 of the top's, only the wall time
of the RTL simulation differs. Every figure of the s9 record therefore
stands for run s10 as well, and the comparison with release 1.2's run
s6 in that record, section 3, is the comparison of release 1.3.

3 Chip Readings of the Divided Clock Ports
==========================================

The chip wrapper ``tests/chip/bwdet_chip.v`` has its own divide-by-4
clock ``chip_qtr``, which launches a ``west_*`` port and captures an
``east_*`` and a ``tag_*`` port of the top. Each of its four readings
passed. Flat, with the final netlists, the corner's parasitics of both
levels, the chip's clocks and ``bwdet_top.context.sdc``, and no
exception in force:

::

    SS setup   port           launch clock      edge ps capture clock     edge ps   span ps  slack ps
               west_l0_valid  chip_qtr            0.000 bwdet_clk_qtr    3764.000  3764.000  3947.405
               east_l0_valid  bwdet_clk_qtr       0.000 chip_qtr         3764.000  3764.000  3050.349
               tag_valid      bwdet_clk_qtr       0.000 chip_qtr         3764.000  3764.000  2931.960
    FF hold    west_l0_valid  chip_qtr            0.000 bwdet_clk_qtr       0.000     0.000  -152.173
               east_l0_valid  bwdet_clk_qtr       0.000 chip_qtr            0.000     0.000   359.552
               tag_valid      bwdet_clk_qtr       0.000 chip_qtr            0.000     0.000   402.789

Through the SS and FF timing models with ``bwdet_top.model_context.sdc``:

::

    SS setup   west_l0_valid  chip_qtr            0.000 clk_root         3764.000  3764.000  3809.262
               east_l0_valid  clk_root         2823.000 chip_qtr         6587.000  3764.000  3004.927
               tag_valid      clk_root         2823.000 chip_qtr         6587.000  3764.000  2878.194
    FF hold    west_l0_valid  chip_qtr            0.000 clk_root            0.000     0.000  -121.949
               east_l0_valid  clk_root            0.000 chip_qtr            0.000     0.000   399.671
               tag_valid      clk_root            0.000 chip_qtr            0.000     0.000   448.600

Through the SS model with the chip's clocks alone, the setup paths span
one root period (941 ps), with slacks of 986.3, 181.9 and 55.2 ps. The
model's setup slacks with the exceptions lie 45 to 138 ps below the flat
ones. The hold slack of the west path is negative in both readings
because the wrapper launches it from a flop on a short clock while the
block captures it at the end of its tree; the wrapper is not balanced
with the block, so hold slack is reported and not judged. The chip meets
the port budgets of the Detector Integration Notes, section 5.

For the outputs, the timer gives the setup capture edge as 6,587 ps, the
launch edge of 2,823 ps plus four root periods, which is not an edge of
``chip_qtr``; the span, which the check judges, and the required time
are those of the launch at 0 and the capture at 3,764 ps. While the
model context was written, the timer merged two setup multicycles of 4
that both named their pins with ``-through``, one with ``-end`` and one
with ``-start``, into one exception with the first one's flag, which
timed the outputs over 12,233 ps. The file therefore names the inputs
with ``-to``.

``make handoff-context-bad`` was run in the same clone after the
hand-off and failed each of its five bad inputs as it should: the
context without its generated clocks at SS and at FF ("no path found"),
and through the models the model context without its hold lines at FF
(hold span 2,823 ps), without its setup lines at SS (setup span 941 ps),
and with its inputs named by ``-through`` at SS (outputs span 12,233 ps).

4 Not Checked
=============

- The chip wrapper reads one port path of each kind (``west_l0_valid``,
  ``east_l0_valid``, ``tag_valid``) with one instance of the top, at SS
  for setup and FF for hold, not at TT, and tolerates 1,406 parasitic
  warnings on the block ports that it leaves open.
- The model context was read with this flow's timer only.
- Mutant 104 of the top was not decided by the sign-off command's proof
  (section 1), and stays a listed survivor.
- The design rule check covered 36 of the lane's 78 windows and 166 of
  the top's 828, by the sign-off command's rule.
- The SRAMs have a typical-only timing view and no layout in the kit, so
  every path through an SRAM, the top's power and its IR drop are
  estimates.
