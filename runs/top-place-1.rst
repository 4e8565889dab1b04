.. ======================================================================
.. top-place-1.rst
.. First placement of the top level
.. ======================================================================

================================
Run top-place-1: Top Placement
================================

The top is a strip of 780.192 x 159.3 um: four partitions of 191.376 um in a
row along the south edge with channels of 4.32 um, a band of 5.4 um below
them for the 2,788 ``simdK_`` pass-through buffers, and a north band of
55.08 um for the top's logic and its three SRAMs. The partition is read as
its abstract and timing model, written from its placed database.

Placed WNS at SS is +0.044 ns and the trial global route gives -0.041 ns with
no overflow, inside the placed target of -0.055 ns. All of the 20 worst
paths run from one bit of the head workgroup's LDS size to the registered
legal-start vector of the LDS search::

    Slack ns  Levels Startpoint                          Endpoint
    0.044     13     u_dispatch/work_lds_size[3]_reg/QN  u_lds_alloc/legal_q[23]_reg/D
    0.047     13     u_dispatch/work_lds_size[3]_reg/QN  u_lds_alloc/legal_q[119]_reg/D

About 560 ps of that path is three BUFx5 stages that carry the size bit to
more than 150 loads of the shift network. Copies of the size register, one
for each quarter of the bitmap, would take most of it away. That change waits
for the next RTL revision and is not in this run.

Not run: clock tree, hold, detailed routing.
