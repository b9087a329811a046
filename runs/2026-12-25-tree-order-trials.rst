Tree stage order trials on run 23's placed database
===================================================

Question: what makes the tree stage write the same design with its objects in
another order each run (implementation notes, Repeatability), and does a fixed
thread count of one or a fixed address layout make it repeat.

Setup: run 23's results up to ``3_place.odb`` copied into a work folder for each
run (``a`` to ``l``), and in a clone of commit 05e9fde, whose tree stage equals run
23's::

    make WORK=<folder> NUM_CORES=<n> <folder>/results/asap7/ofe/base/4_cts.odb

which runs ``do-4_1_cts``, the repair session and ``do-4_cts``, two runs side by
side each time, on the 15-core machine beside run 23E. Where the table says "off",
the whole command ran under ``setarch x86_64 -R`` (the kernel's address-space
randomization off for it and its children). Global routing (``do-5_1_grt`` of the
flow's makefile with the project's variables) ran twice in the same way from run
``c``'s tree database.

======  =======  =============  ==========================  =========================
run     threads  randomization  ``4_cts.odb`` SHA-1 (20)    DEF of ``4_cts.odb``
======  =======  =============  ==========================  =========================
a       4        off            9276da155fd80a98b76e        A
b       4        off            a889ae23cef8410cd4ba        B
c       1        off            c0495e88fe9145354e2e        B
d       1        off            c0495e88fe9145354e2e        (equals c)
e       1        on             d1fa20f228698329d396        not written
f       1        on             d1fa20f228698329d396        not written
i       1        on             af2ff223295ada9b26f7        A
j       1        on             fa1eb8fa70bcd13db992        A
k       1        off            c0495e88fe9145354e2e        B
l       1        off            38e69eab7c90eb61956e        B
======  =======  =============  ==========================  =========================

Run 23's own ``4_cts.odb`` (12 threads) writes DEF A. A and B differ in one line,
the order of the three pins of ``net12453``. The logs of every run are the same
line for line but for times and the database checksum. At one thread the stage took
about 32 minutes (``4_1_cts`` 1,509 to 1,576 s), against 27 minutes at 12 threads in
run 23.

Global routing from ``c``'s database, one thread, randomization off, two runs (``g``
and ``h``, 20:04 to 21:54 UTC): the same database (``5_1_grt`` SHA-1
67b69f696144d42a6841) and the same ``route.guide`` in both, 731,045 um of wire.
Pin access took 3,397 and 3,361 s (run 23 at 12 threads: 397 s), ``repair_design``
2,319 and 2,390 s (run 23: 2,568 s); the step 6,581 and 6,614 s in all, against about 55
minutes in run 23.

Answer: neither one thread nor a fixed address layout makes the tree stage repeat
(one thread with randomization off gave two databases in four runs); every DEF read
is the same design. The cause was not found. One pair of global routes at one
thread with randomization off repeated, which one pair cannot show to hold in
general. The flow was not changed.
