.. ======================================================================
.. d2_divider_edge_wording.rst
.. Record of the divided-clock edge wording
.. ======================================================================

===============================
Run d2: Divided-Clock Edge Rule
===============================

1 Cause
=======

The Detector Interface, section 3, said that both divided clocks rise as
the count enters 2 and that every rising edge of ``clk_qtr`` is also a
rising edge of ``clk_half``. A ``div_sync`` load taken while the count is 0
breaks the second half. The load sets the count to 2, so bit 1 rises and
``clk_qtr`` with it, while bit 0 stays 0 and ``clk_half``, its inverse,
stays high. The following table traces the count from the divider's RTL
for a strobe sampled on ``clk_root`` edge N while the ``rst_n``
synchronizer of the divider sees ``rst_n`` low.

==============  =======  ============  ============
``clk_root``    Count    ``clk_half``  ``clk_qtr``
==============  =======  ============  ============
N - 1           3        low           high
N               0        rises         falls
N + 1 (load)    2        stays high    rises
N + 2           3        falls         high
N + 3           0        rises         falls
==============  =======  ============  ============

The same claim stood in the clock section of the Detector Physical
Implementation and in the comments of both functional constraint files.
The load is taken only while the divider sees ``rst_n`` low, so the
block behaves as the requirements allow, and the documents already state
that such a pulse changes the length of one ``clk_qtr`` cycle of running
logic before the radio logic is in reset.

2 Change
========

The Detector Interface, section 3, now says that both clocks rise as the
count enters 2 from 1 and names the load at count 0 as the one exception.
The Detector Physical Implementation, section 5.1, and the comments of
both functional constraint files point to it. The divider's comments no
longer say that every strobe makes a ``clk_qtr`` rising edge, and the
comment of its edge assertion names the condition that the assertion
already carries (the radio side running). No constraint, RTL statement,
testbench or layout changed.

3 Not Covered
=============

No simulation or layout run was made. The trace above was read from the
RTL of the divider. The top testbench's own description of its divider
copy, in which every entry into 2 is taken as a ``clk_qtr`` rising edge,
was not changed.
