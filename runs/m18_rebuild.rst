=============================================
Run m18: the frozen block rebuilt, not ended
=============================================

Run m18 is ``make signoff KIT_ECO_BESIDE=1`` of commit ``4bb2edf`` (the flow's
inputs as in runs m16 and m17), started at 2026-12-30 03:00 UTC from an empty
build folder in a work tree of its own, on a machine of the same kind as run
m17's (15 cores of an Intel Xeon at 2.0 GHz, 47 GB, 40 GB of swap added by
hand), on 8 threads with detailed routing on 14.

What was read
=============

.. code-block:: text

   stage                     ended (UTC)   figures read
   synthesis                 about 03:12
   placement                 about 03:58
   tree stage and removal    04:37         removal in shift +46.3 ps (SS), +19.8 ps (FF), as runs m16 and m17
   global route              running at 06:02, setup -20.9 ps during its repair, as runs m16 and m17

The global route stage's stamp was due at about 06:15 UTC. The run was then
to be stopped and started again at the head of that day's work (commit
``949fe5a``), so that detailed routing would run in parts (``DRT_PARTS``,
default ``0 6``) and the first part's database would outlast the session.
Whether that part ended was not read before the work was landed. The build
folder was lost with the machine, so no figure of run m18 after the global
route stage exists, and nothing of it is used by a later run.
