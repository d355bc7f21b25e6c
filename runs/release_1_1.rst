Release 1.1
===========

Release 1.1 ships revisions A, B and C, laid out from the RTL as mended at commit
``ef3b78b`` (``runs/register_read_mend.rst``). It was made on 2026-12-26 from a clean
clone of commit ``dd5585d``, placed beside the project's own checkout so that the
sign-off command's ``lock`` check compared the project with its locked files, with its
build folder a link to an empty folder under ``/var/cache``::

    make signoff SIGNOFF_ARGS=--release JOBS=8

The make ran A's and C's flows side by side from synthesis, then the three whole
sign-off runs one after another as release runs on 11 threads
(``signoff run signoff/<revision>.toml -j 11 --release``), each beside lighter steps on
4 threads: A's beside B's ECO and C's project checks, C's beside the project's checks
of A and B and the views of A and C, B's beside B's views, and then the read-back
checks of all views. The commits after ``dd5585d`` change the ``T_REFI`` limit's
testbench, run records and the README only.

Release, 2026-12-26
-------------------

.. list-table:: Steps and times (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - A's and C's flows from an empty build folder, synthesis included
     - 04:50:34
     - about 05:00
     - the same final DEF, final netlist and synthesis netlist as the working build, for A and for C
   * - A's release run, ``-j 11 --release``
     - 05:00:09
     - 06:00:25
     - SIGNOFF PASS ``pbc``, 30 passed (3,616 s)
   * - B's ECO, comparison with A and its failing case; C's project checks, C's comparison with A and its failing case
     - beside A's run
     -
     - all pass; both moved-SRAM cases fail as they must
   * - C's release run, ``-j 11 --release``
     - 06:00:43
     - 07:03:27
     - SIGNOFF PASS ``pbc_c``, 31 passed (3,764 s)
   * - A's and B's project checks, views of A and C
     - beside C's run
     -
     - all pass; every failing case fails
   * - B's release run, ``-j 11 --release``
     - 07:14:07
     - 08:12:52
     - SIGNOFF PASS ``pbc_b``, 31 passed (3,525 s)
   * - B's views, the read-back checks of all views and their failing case
     - beside B's run and after it
     - 08:14:40
     - every view of A, B and C read back; the failing case fails on the missing pin, the cut Liberty, the sourced helper and the outline

The whole make took 3 h 24 min and ended with exit status 0. The machine used at most
39.0 GB, at 06:49 during C's run (used memory sampled every 20 s).

::

    SIGNOFF PASS pbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pbc_c: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pbc_b: 31 passed; not applicable: rebuilt, levels, faults

Each report marks its run as a release (``"release": true``) with no check left out.
``lock`` compared the project with its locked files in each run (3 of 3 items).
``record`` found every figure equal to ``runs/signoff.csv`` (A 26 of 26, C 26 of 26,
B 27 of 27), so the figures of the release are those of the whole runs with
``--record`` in ``runs/register_read_mend.rst`` and in the README. ``frozen`` found no
change against A's routed database as this make rebuilt it (C 4 of 4 items, B 6 of 6).
The check lines with their times are in ``runs/release_1_1.txt``.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - Setup slack, slow corner, func (ns)
     - +0.067
     - +0.067
     - +0.100
   * - Hold slack, fast corner (ns; B with its 60 ps margin)
     - +0.086
     - +0.030
     - +0.080
   * - Power (mW)
     - 147.4
     - 147.4
     - 98.1
   * - Static IR drop (mV)
     - 1.39
     - 1.39
     - 1.50
   * - Changed instances against A (added, removed, resized, moved)
     -
     - 228 (125, 0, 77, 26)
     -

The flows and the ECO wrote, byte for byte, the same final DEF and netlist as the
working build for A (SHA-256 ``c51dd0fe0e65...``, ``5ef80d44a65a...``, synthesis
``f8cebbc4ba19...``), for C (``9e25006fe503...``, ``f82db43f0916...``, synthesis
``f9a87172b193...``) and for B (``efaee24c667b...``, ``3735c650de44...``). The GDS files
of A, B and C differ from the working build's only in the dates of the library and
structure headers: ``make gds-compare`` found the same 20,642,868 records for A,
20,652,192 for B and 19,633,636 for C.

First attempt, 2026-12-25
-------------------------

A clean clone of commit ``e13ed9d``, placed beside the project's own checkout so that
the sign-off command's ``lock`` check compared the project with its locked files, with
its build folder a link to an empty folder under ``/var/cache``::

    make signoff SIGNOFF_ARGS=--release JOBS=8

At that commit ``make signoff`` ran A's and C's flows side by side, then A's and C's
whole runs side by side (7 threads each) beside B's ECO, then B's whole run beside
the project's checks and views of A and C, then B's views and the read-back checks.
Beside it, on the same machine, ``make drc-extra-a`` (the kit's extra DRC rules on
the working build's GDS of A, ``runs/drc_extra.rst``) was started at the same time
at the lowest priority, with its processes marked to be the first that the kernel
kills for memory.

.. list-table:: Steps and times (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - A's and C's flows from an empty build folder, synthesis included
     - 06:30:31
     - about 06:44
     - the same final DEF, final netlist and synthesis netlist as the working build, for A and for C
   * - B's ECO, comparison with A and its failing case
     - about 06:44
     - 06:49:30
     - the same DEF and netlist for B as the working build; SRAMs and supply wiring unchanged; the moved-SRAM case fails
   * - A's release run, ``-j 7 --release``
     - about 06:44
     - 08:54:31
     - SIGNOFF PASS ``pbc``, 30 passed (7,872 s)
   * - C's release run, ``-j 7 --release``
     - about 06:44
     - 07:54:48
     - killed by the kernel for want of memory, after 9 checks had passed; no verdict
   * - The rest of ``make signoff``
     -
     -
     - not run: the make stopped with exit status 2 when A's run ended

The flows wrote, byte for byte, the same final DEF and netlist as the working build
for A (SHA-256 ``2b0cade2e835...``, ``d819876c16a3...``, synthesis ``592c3b22105f...``),
for C (``6e28f9726bfa...``, ``92215eca8a6b...``, synthesis ``a5f1ef5e5d3b...``) and,
from the ECO, for B (``3c772353e642...``, ``bbc6192c2e1f...``). The GDS files of A and
C, and B's from the ECO, differ from the working build's only in the dates that the
library and structure headers carry: ``make gds-compare``, which reads every record of
both files and leaves out the data of those two record types only, found the same
20,150,337 records for A, 20,164,782 for B and 19,358,277 for C; its failing case
(``make gds-compare-case``) failed on a copy with one coordinate moved by one
database unit and on a stream cut short, as it must.

A's release run::

    SIGNOFF PASS pbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks it as a release (``"release": true``) with no check left out. ``lock``
compared the project with its locked files (3 of 3 items: 17 locked files, the
pending rows and the locked limits), and ``record`` found every figure equal to
``runs/signoff.csv`` (26 of 26), so A's figures are those of release 1.0. The check
lines are in ``runs/release_1_1.txt``. It is not part of a release, since the make
that ran it did not end.

What ran out of memory
~~~~~~~~~~~~~~~~~~~~~~

The kernel first killed the extra-rule DRC run's three processes (07:27 to 07:32, 8.2,
5.2 and 4.7 GB); one more of its KLayout processes, left without its parent, was
stopped by hand at 07:45. At 07:54:48 it killed C's sign-off process (13.2 GB): both
whole runs were then in their ``lvs`` and ``drc`` checks, each with its own Magic
extraction (3.3 GB) and KLayout rule tables (about 3 GB) beside a sign-off process of
11 to 13 GB. From 08:19 to its end the processes of A's run, alone on the machine but
for the project's light steps, were sampled every 10 s: they reached 27.7 GB together
at 08:35, during ``power``, ``macros``, ``gatesim`` and ``drc``. Two whole runs of this
design therefore do not fit 48 GB side by side. What counts is the sum over a run's
processes: the 15.2 GB recorded for C's whole run (``runs/power_c.rst``) is GNU time's
maximum resident set size, that of the run's largest single process.

Change
~~~~~~

``make signoff`` (commit ``c62529b``) now runs the three whole runs one after another
on 11 threads, each beside lighter steps on 4 threads: A's beside B's ECO and C's
project checks, C's beside the project's checks of A and B and the views of A and C,
B's beside B's views, and then the read-back checks of all views. From the times
above (flows 14 min, a whole run about 2 h on 7 threads beside another), the whole
make was expected to take about five and a half hours. The release above took 3 h 24 min
with it.

Not run, and open
-----------------

* The kit's extra DRC rules: a release run of over 10,000 cells leaves them out, as
  the ``drc`` notes of the three runs say. Density was not checked: the block has no
  metal fill, which is left to the chip (``doc/integration.rst``, Fill and density).
* ``rtl`` rests 283 (A and B) and 197 (C) of 68,861 compare points on 20,000 random
  cycles rather than a proof, as its note says.
* The stricter antenna deck (``make antenna-strict``) is outside ``make signoff`` and
  was not run again here. It found nothing on A's and B's GDS of the same layouts
  (``runs/register_read_mend.rst``).
* ``.ci/run`` was not run on ``dd5585d`` itself. With an empty HOME on a clean clone
  of the next commit, ``35ead37``, which changes the ``T_REFI`` limit's testbench, a
  run record and the README, it passed in 43 min 52 s (08:21:35 to 09:05:27 UTC).
