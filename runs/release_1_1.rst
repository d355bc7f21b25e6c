Release 1.1
===========

Release 1.1 is to ship revisions A, B and C from one clean-checkout ``make signoff``
with ``SIGNOFF_ARGS=--release``, in which each revision's whole run is a release run
and each revision's project checks pass. It has not been made. This record holds the
first attempt, which ran out of memory, and the change to ``make signoff`` that
followed.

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
make is expected to take about five and a half hours. It has not been run yet.

Not run, and open
-----------------

* Release 1.1 itself: one clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of a
  commit with the changed make.
* C's release run, B's release run, and the project's checks and views of the three
  revisions in a release make.
