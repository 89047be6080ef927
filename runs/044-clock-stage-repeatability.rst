Clock stage: one run, two databases
===================================

A rebuild of 520fa58 on a machine with an AMD EPYC processor (AVX2, no AVX-512) gave runs/041's figures and
not runs/042's, and its clock-stage database hashed b6bc2573716632ea against runs/042's c8a53d0c0ec60b5a, with
the synthesis, floorplan, grid and placement databases equal. The stage was therefore run again on runs/042's
own placement database (hash ac392b4216abad86) on such a machine, flow/cts.tcl unchanged, at the pinned 8
threads.

Cause
-----

Both results come from one machine. Two ``make cts`` runs, one after the other, gave c8a53d0c0ec60b5a (runs/042's
hash) and b6bc2573716632ea; two runs with address randomization turned off (``setarch -R``) gave b6bc2573716632ea
both times. The processor is not the cause.

The two databases differ in one cell: ``u_ingress._67_``, a row input register on the west edge, is mirrored
(MY) in one and not (R0) in the other. Every other cell's master, place, orientation and status, and every
net's connections, are the same. The logs differ in one line (``DPL-0020 Mirrored 15331 instances`` against
15330), and the stage's reports in two hold paths of the row inputs, by 0.2 to 0.4 ps.

A copy of the stage that wrote the database after each of its steps showed both runs equal, byte for byte,
up to the database ahead of ``optimize_mirroring``, and different after it. The mirroring keeps its nets in a
table keyed by memory address and sorts them by length alone, so nets of equal length are taken in address
order, which changes with the heap's history in the session. Run alone on the saved database ahead of the
mirroring, in a process of its own, the step gave one result in 40 of 40 runs, also with randomization off,
with a different stack limit, with one malloc arena, on four cores only, and with the AVX2 code paths of the C
library turned off.

Thread count, processor affinity and math libraries do not enter: OpenROAD links no BLAS or TBB library here,
and the stage split between identical runs at one setting.

Fix
---

The placement and clock stages mirror their cells in a child OpenROAD process (``mirror_in_child`` in
``flow/setup.tcl``, ``flow/mirror.tcl``), which reads the database afresh and writes each cell's orientation
back. The parent keeps its timing state. Three runs of runs/042's clock stage with only this change (two
plain, one with randomization off) all gave c8a53d0c0ec60b5a, runs/042's database, with its logs and reports
unchanged. The placement stage's mirroring had given equal hashes so far, and is treated the same way.

Each run record from here on names the processor and the tool versions, which ``make signoff`` writes to
``build/<design>/machine.txt``.

Not shown
---------

- The fix on another kind of machine or kernel: its repeatability comes from these runs, not from a property
  of the tool.
- Which build of OpenROAD 26Q2 is installed: the version string gives no commit, so whether a later build
  sorts these nets by a stable key was not checked.
- Runs at one thread or under ``taskset`` of the whole stage; they were tried on the mirroring step only.
