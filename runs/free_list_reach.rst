Free-list reach
===============

The bench had never handed out a physical register above p352, and its lone
commits with decode idle reached the clock gates of 20 of the 24 groups of 16
registers. Commit 2e1f512 extends two runs to close what legal traffic
allows. The RTL is unchanged.

Cause
-----

At most 288 registers are live at once: 32 in the retirement map and 32
groups of eight in flight. A sync op takes its lane's one register, and
commit held back only moves a register from in flight to retired. The free
list takes the lowest free register of each segment, lowest groups first, so
a register near p383 would need about 95 registers tied up beyond those 288
in the pick queues or on their way back. About 80 pressure patterns at the
ports (fills at execution times of 26 to 44 cycles, group ends spaced 0 to 7
cycles apart, single-lane traffic, repeated fill and release) never handed
out p353 to p383, and p352 only about once in 5,000 fills.

Change
------

``test=stall`` ends with six fills of the window from empty while commit
releases eight registers a cycle. It prints the highest register and the
count of distinct registers after each fill, and fails when the highest is
below p336 or a register below p336 was never handed out. The bound of p336
is the lowest that any single fill reached, so it is a measured reach of
this RTL, not a figure from the specification.

``test=flush`` adds twelve lone-commit rounds whose 35 filler groups fill the
window and then end one a cycle, so that the writes are renamed at the limit
and take the highest picks. It counts the groups reached and fails when a
group up to p336 to p351 is missed.

A copy of the bench that stopped recording p100 and every register from p336
up, and skipped the new rounds, failed both runs::

    ERROR cycle 10833: the highest register handed out is p335, below the free list's reach of p336
    ERROR cycle 10833: 1 registers below p336 were never handed out
    bench: cycle 18386 flush: 20 of 24 register groups reached by lone commits, 22 required
    BENCH FAIL

Results
-------

From ``signoff run --only bench,coverage,mutants`` and a run of ``gatesim``
on commit 2e1f512::

    bench: cycle 10833 stall: highest register handed out p344, 343 of 384 registers handed out; never handed out: p342-p343 p345-p383
    bench: cycle 23408 flush: 22 of 24 register groups reached by lone commits, 22 required

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Highest register, ``test=stall``
     - p321
     - p344
   * - Highest register, ``test=flush``
     - p352
     - p352
   * - Register groups reached by lone commits
     - 20 of 24
     - 22 of 24
   * - Simulation time of all twelve runs (s)
     - 2.17
     - 2.23
   * - Lines and branches covered
     - 100%, 99.25%
     - 100%, 99.25%
   * - Mutants caught, all and control
     - 86.7%, 85%
     - 86.7%, 85%

Gatesim passed 24 of 24 items. Stall, flush, workload and random also ran
in the four-state simulator with the same progress lines.

Not closed
----------

The allocation of p353 to p383 is never exercised, and the groups p352 to
p367 and p368 to p383 see no lone commit. The seven mutant survivors are
the same.
