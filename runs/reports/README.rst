Report excerpts
===============

The files here are copied unchanged from the flow's reports of the run that their name gives. The
``*_place_summary.txt`` files are written by ``flow/common/place.tcl`` (worst slack, total negative
slack and area, then each path group), and ``*_place_violations.txt`` holds the violated lines of its
endpoint list. Files starting with ``r03`` come from the flow at commit e80546a.

The ``r08`` and ``r09`` files hold the check lines, figures and verdict printed by ``make signoff``
(the sign-off command, then flat timing) and the flat timing report of the slow functional session,
from the runs of the same name.
