The kit's extra DRC rules
=========================

Sign-off's ``drc`` check runs the kit's main rules on every run, and on a design of
over 10,000 cells a release run leaves the kit's extra rules out, so A's and B's
release verdicts rest on the main rules. ``make drc-extra-a`` and ``drc-extra-b``
run sign-off's ``drc`` alone on each revision's GDS from a copy of its configuration
with ``[decks] extra_rules = true`` (``build/drc_extra``), outside CI and
``make signoff``. The GDS are those of the working build; a clean-checkout make
wrote the same layouts again, with only the header dates changed
(``runs/release_1_1.rst``).

First attempt
-------------

Both revisions were started together with four jobs each (2026-12-24, 23:51 UTC),
beside C's flow and a sign-off run of C. Sign-off splits the extra rules into tables
that run in KLayout processes of 4 to 7 GB each, and with eight of them, the main
rules and the other runs, the machine ran out of memory: by 00:36 the kernel had
killed three KLayout processes of both runs and B's sign-off process, which ended B's
run. A's run, which had lost its rule tables too, was stopped at 01:08. Neither gave
a verdict. ``make drc-extra`` now runs two jobs at a time (``DRC_EXTRA_JOBS``), one
revision after the other.

A's run
-------

``make drc-extra-a`` started again at 01:15 UTC with two jobs. The wells, front-end
and back-end tables of the main rules ran first and finished by 02:45. The extra
rules run as one KLayout process of the kit's full deck on one thread (10.4 GB); it
had run for 3 hours 50 minutes of processor time at 05:21 UTC, with no report yet,
so A's result with the extra rules is open.

B's run
-------

Not run in the session of the first attempt after the kernel ended it.

Second session: beside the release make
---------------------------------------

``make drc-extra-a`` was started again at 06:30 UTC on 2026-12-25, at the lowest
priority and with its processes marked to be the first that the kernel kills, beside
the first attempt at release 1.1 (``runs/release_1_1.rst``). When A's and C's whole
runs reached their layout checks, the kernel killed its three processes (07:27 to
07:32); one KLayout table process left without its parent was stopped by hand at
07:45. No result.

Second session: A and B side by side
------------------------------------

Once A's release-attempt run had ended, ``make drc-extra-a`` and ``make drc-extra-b``
were started side by side at 08:58:53 UTC with two jobs each and nothing else heavy on
the machine. The processes of each run were sampled every 10 s: each reached 20.3 GB
(A) and 20.2 GB (B) while the main tables and the extra rules ran together, and the
machine's use peaked at 39.1 GB.

* The main tables (wells, front end, back end) of both revisions ended by 10:37 with
  no marker in any of their reports (``wells``, ``front`` and ``back``, 0 items each).
* The extra rules started at 09:17 for each revision, as one KLayout process of the
  kit's full deck on one thread (the deck's ``threads=1``, ``run_mode=flat``), at 9 to
  10 GB. With two jobs, sign-off runs the extra rules in this one process; the first
  attempt, with four jobs, had them cut into several processes of 4 to 7 GB each,
  which is faster but does not fit two revisions side by side.

Both extra-rule processes were still running at 13:38 UTC, after 4 h 20 min of
processor time each at 10.5 GB, with no report yet; the session's end stops them. A's
result with the extra rules and B's are open. With one core for each revision, the
kit's full deck needs longer than a session leaves beside other work on this design.
The next attempt is one revision at a time with four or more jobs, so that sign-off
cuts the extra rules into processes that run in parallel (about 30 GB for one
revision, from the first attempt's 4 to 7 GB a process), in a session without the
release make.
