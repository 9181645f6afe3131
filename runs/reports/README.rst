Report excerpts
===============

The files here are copied unchanged from the flow's reports of the run that their name gives. The
``*_place_summary.txt`` files are written by ``flow/common/place.tcl`` (worst slack, total negative
slack and area, then each path group), and ``*_place_violations.txt`` holds the violated lines of its
endpoint list. Files starting with ``r03`` come from the flow at commit e80546a.

The ``r08`` to ``r27`` files hold the check lines, failures, figures and verdict printed by ``make
signoff`` (the sign-off command, then flat timing), and flat timing reports of single sessions, from
the runs of the same name. Each file's first line says what it is.

The ``handoff_*`` files are short excerpts of ``make handoff``'s clock, lane clock, Gray-bus and
read-back reports, written by ``make handoff-excerpts``. Their first line names the layout they come
from, the signed-off layouts of r27.

In the lock lines of ``r08`` and ``r09`` the path of the folder that the sign-off command compares the
locked limits with is written as ``[lock folder]``; the rest of each line is as printed.
