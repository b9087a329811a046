Run 19: second clean make signoff of release 1.2, not finished
===============================================================

Run 19 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 83c4899 (release 1.2) with an empty ``build/`` and the lock
beside the clone. It started at 13:53 UTC, beside run 18's sign-off for its first 15
minutes, and was in its ECO stage's third round at 17:18, when this record was
written. Its sign-off verdict and its fingerprint do not exist yet, so it does not
show that release 1.2 repeats.

What it shows so far, against run 18:

=================================  ==================  ==================
figure                             run 19 (83c4899)    run 18 (83c4899)
=================================  ==================  ==================
trunk nets drawn, repairs          455 of 455, 5       455 of 455, 5
detailed route, first iteration    25,435              25,567
route stage time                   47 min 10 s         38 min 18 s
ECO round 1 opening                21.4, 9.0, 164      22.8, 9.0, 176
ECO round 1 clock size steps       0                   1
ECO round 1 route                  DRT-1231, then      first attempt
                                   second attempt
ECO round 2 opening                18.9, 13.8, 16      8.9, 13.6, 21
judge after round 2                2 pins over 69 ps   0 pins over
ECO rounds                         at least 3          2
=================================  ==================  ==================

The ECO opening lines give setup, hold and the nets above the mark. The judge after
round 2 read::

    eco_judge: worst pin _109503_/A at 69.11 ps; 2 pins above the judge's limit of 69.0 ps
    eco_judge: limit net14504 _109503_/A 69.11
    eco_judge: limit net14504 hold14513/Y 69.08
    eco_stage: round 2 leaves 2 nets to its judge, so round 3 runs

``net14504`` runs from the tree stage's hold delay cell ``hold14513`` to the inverter
``_109503_``: the same kind of net as run 18's worst pin (68.99 ps) and run 16R's miss
(72.1 ps). The judge caught it, as designed, and a third round ran. The first round's
route stopped once on a pin without an access point, DRT-1231, at
``u_array.u_filter_array.response_last$_DFF_P_/D``; the route script cleared that
instance's nets and the second attempt routed. Its cause (which move put the pin
out of reach) was not looked into.

Not known: the end of the ECO stage, the sign-off verdict, the own checks and the
fingerprint compare. The run's folder is outside the repository and is not expected
to outlive the machine.
