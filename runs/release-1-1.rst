.. ==========================================================================
.. release-1-1.rst: record of the release sign-off of release 1.1
.. ==========================================================================

==============================
Release 1.1 sign-off
==============================

1 Run
=====

Run D is one ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=4`` from a
clean clone of commit ec8e870 with an empty build folder. The commit holds
``runs/signoff.csv`` as the record run of commit 5603650's layout wrote it
(``runs/clock-gating.rst``, section 6). A first release run from commit
5603650 stopped at the rtl check, and ec8e870 fixes its cause
(``runs/clock-gating.rst``, section 8). Run D had not finished when this
record was first written, and its result is not yet given here.
