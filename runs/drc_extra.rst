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

Not run after the first attempt. With A's run taking over three and a half hours,
B's needs a session of its own, after A's, with nothing else near 15 GB beside it.
