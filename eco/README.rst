.. ======================================================================
.. README.rst
.. Patches of the metal-only ECO
.. ======================================================================

=========================
Metal-Only ECO Patches
=========================

This folder holds the metal-only ECO of release 1.4 on release 1.3's
routed databases. The source patches are unified diffs against the
repository's root (``patch -p1``). ``make eco-source`` applies them in
name order to a copy of ``rtl``, ``model``, ``tb``, ``tests``, ``designs``
and ``doc`` in ``build/eco/src`` and generates every case again from the
patched model.

The following table lists the files.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``model.patch``             the arm timer's reload on a long plateau run in
                            the lane model and the sweep's trace
``rtl.patch``               the same rule in the L-STF correlator and the
                            chain combiner
``spec.patch``              Detector Specification, section 3.7, and Detector
                            Interface, section 4.1
``tests.patch``             lane cases of the reload and its margins, and the
                            top case ``four_antenna_6db``
``bwdet_lane.netlist.tcl``  the lane's netlist patch against release 1.3's
                            netlist, in the form that the ECO stage reads
==========================  ==================================================

``make ECO=1 ...`` synthesizes the copy for the sign-off's equivalence
check, takes a level's netlist patch from this folder where there is
one (the top has none, so its patch found from the two syntheses must be
empty), builds each added cell from the routed database's unused spare
cells and routes the changed nets (Detector Implementation, section 13).
The synthesized patch of the lane would need 51 cells and 12 of them find
no spare in reach, so the lane's patch is written by hand against the
release's gate names and proved by the equivalence check.

Release 1.2's functional ECO, which added cells, stands at commit
f36540e. Its patches became the mainline sources at release 1.3.
