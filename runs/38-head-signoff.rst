Run 38: sign-off of the head after the feed study
=================================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit 7e07710, with ``build/`` an
empty folder, from 11:43 to 12:57. Every check passed, and the make target exited 0.

Commit 7e07710 changes no RTL, constraint, bench, flow script or CI step against commit
945e44a of run 36. It adds ``make ir-feeds`` (run 37), its two scripts and documentation.
The feed-point generator's default table, which the sign-off configuration holds, is
unchanged.

Same layout as run 36
---------------------

Its build was compared with run 36's: 150 files of the flow (netlists, databases, DEF, SDC,
views, reports, pictures) are equal byte for byte. The merged, final, ECO and hand-off GDS
carry time stamps and were compared by KLayout's layout comparison, which found them
identical, and, as a control, found the final GDS before the ECO different from the one after
it.

Sign-off
--------

The whole sign-off ran with the release bars in modes func and shift at every corner::

    PASS  bench        15 of 15 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 665 s
    PASS  gatesim      24 of 24 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  ir           2 of 2 items passed, 1825 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood on either pending list. All 87 figures of the report equal run 36's except the
bench's simulation time (``rtl_simulation_s``), 20.1 s against 24.0 s. The project's own
checks printed the same lines as in run 36, among them the full slot (450,122 cycles,
bit-true), SLVT 21.6% of 102,946 cells, the clock report (register skew 22.9 ps at SS), the
hand-off SDC and views checks, and DRC seeds 2 and 3 with 92,181 and 90,926 stock markers.

DRC on more draws
-----------------

After the run, ``make drc-seeds`` ran sign-off's DRC on its build with seeds 14 to 21, one
seed at a time, from 13:05 to 14:27. Every draw passed with 3 of 3 items::

    seed  stock markers  rules      seed  stock markers  rules
    14    89,781         17         18    91,499         18
    15    92,617         17         19    92,917         17
    16    90,107         17         20    89,891         17
    17    91,947         16         21    89,897         17

With the default draw and seeds 2 to 13 of runs 33 and 35, sign-off's DRC has now passed on
21 draws of 136 windows each. The draws may overlap, and their union was not counted.

What this run does not cover
----------------------------

The same as run 33: paths through the SRAMs, power and IR drop are estimates on the SRAM's
typical-only view and the specification's 4 mW per SRAM, the IR drop assumes the chip's bump
array, LVS has no device extraction, and DRC ran on draws of 136 windows of 676 whose union
was not counted.
