.. ======================================================================
.. README.rst
.. Patches of the metal-only ECO
.. ======================================================================

=========================
Metal-Only ECO Patches
=========================

This folder holds the metal-only ECO of release 1.5 on release 1.3's
routed databases: the lane's arm-timer reload of release 1.4 and the
top's status copy and tracker margin. The source patches are unified diffs against the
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
                            chain combiner, the status copy's reset and the
                            tracker's held margin in the top
``spec.patch``              Detector Specification, sections 2.2, 3.7, 4.7
                            and 4.8, and Detector Interface, sections 2.2,
                            4.1 and 4.3
``tests.patch``             lane cases of the reload and its margins, and the
                            top cases ``four_antenna_6db``,
                            ``status_after_hresetn`` and
                            ``track_cfg_during_entry``
``bwdet_lane.netlist.tcl``  the lane's netlist patch against release 1.3's
                            netlist, in the form that the ECO stage reads
``bwdet_top.netlist.tcl``   the top's netlist patch in the same form
``release_1_4.mk``          release 1.4's comparison of the top's DEF, which
                            the Makefile does not include
==========================  ==================================================

``make ECO=1 ...`` synthesizes the copy for the sign-off's equivalence
check, takes each level's netlist patch from this folder, builds each
added cell from the routed database's unused spare cells and routes the
changed nets (Detector Implementation, section 13). Both patches are
written by hand against the release's gate names and proved by the
equivalence check, because a patch found from the two syntheses rebuilds
whole cones (51 cells in the lane, 12 of them with no spare in reach).

Release 1.2's functional ECO, which added cells, stands at commit
f36540e. Its patches became the mainline sources at release 1.3.

Release 1.4, the lane's patch alone, stands at commit 33a6414, where
``make signoff-eco RELEASE=1`` builds and signs it off.
