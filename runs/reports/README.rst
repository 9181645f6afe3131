Report excerpts
===============

The files here are copied unchanged from the flow's reports of the run that their name gives. The
``*_place_summary.txt`` files are written by ``flow/common/place.tcl`` (worst slack, total negative
slack and area, then each path group), and ``*_place_violations.txt`` holds the violated lines of its
endpoint list. Files starting with ``r03`` come from the flow at commit e80546a.
