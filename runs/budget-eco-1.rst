Trial: budget changes on the routed top
=======================================

This trial ran after the clean ``make signoff`` run had started, on branch
``budget-eco`` (commits 0fb4448 and ecd63f1), which is not merged. It asks
whether the top can hold every copy within the partition budgets once the
changes are made on the routed layout and judged by the same flat timing as
``make flat-rebudget``.

Two faults of the tree step's budget pass came to light first. Its upsizing
walked the whole path, clock network included, and resized the clock delay
buffers of ``u_stage0`` to ``u_stage3`` from BUFx4 to BUFx6f. Those four
copies were then clocked about 10 ps earlier at FF than the other four, which
moved every budget margin of both groups. The branch leaves clock pins out.
The pass also estimates before routing, and the later repairs move the
margins by up to 20 ps, so its result does not hold.

The round itself lists the changes in a flat session from the routed top and
the partition under every copy, applies them to the routed database
(upsize the top's buffers on a path over its ``-max``, pad a pin under its
``-min`` where the ``-max`` leaves room, weaken the top's buffer next to it
where it leaves some), routes the touched nets again and judges the result::

    make top-final                       # with the clock fix, from the tree step
    make top-budget-eco                  # one round, into build/top_eco

==========================  =============================  ================================
layout                      setup below 0                  hold below 0
==========================  =============================  ================================
top, clock fix, no round    fwd_out -9.7 (stage 1),        addr -0.9 to -5.4 (7 copies),
                            -4.4 (stage 3)                 rst_n -11.0, -10.2 (stages 4, 5),
                                                           reg_out -8.1, -8.7 (stages 6, 7)
after one round             none                           addr -1.0 to -5.3 (7 copies)
==========================  =============================  ================================

The round made 17 changes: 13 buffers upsized on the forwarded links of
stages 1 and 3, two pads on each of the ``rst_n`` pins of stages 4 and 5, and
one pad behind each ``scan_out[24]`` of stages 6 and 7. It rerouted cleanly
(router DRC 0), and the top's own timing stayed at +27.5 ps setup and +8.1 ps
hold.

The address inputs are left. Their outside delay at FF is 9.6 to 15.3 ps
against the 15 ps ``-min`` budget, and at SS 381.9 to 390.7 ps against the
405 ps ``-max``, so 14 to 23 ps of room at SS would have to buy up to 5.4 ps
at FF. A BUFx2 pad adds about 11 ps at FF and 32 ps at SS. The ways out are a
cell whose delay grows less from FF to SS, a small shift of the partitions'
clock against the top's registers, or a register on the address path at the
top, which the latency limit of 5 cycles allows. None was tried here.

Not checked: sign-off has not judged the trial layout.
