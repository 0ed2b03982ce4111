.. ======================================================================
.. README.rst
.. Patches of a functional ECO
.. ======================================================================

=========================
Functional ECO Patches
=========================

This folder holds the patches of a functional ECO on the routed
databases of the release, as unified diffs against the repository's root
(``patch -p1``). ``make eco-source`` applies them in name order to a copy
of ``rtl``, ``model``, ``tb``, ``tests`` and ``designs`` in
``build/eco/src`` and generates every case again from the patched model.
``make ECO=1 ...`` then synthesizes the copy, computes each level's patch
and applies it to the routed database (Detector Implementation,
section 10).

Release 1.3 carries no patch. Release 1.2's patches became the mainline
sources at release 1.3 and stand at commit f36540e.
