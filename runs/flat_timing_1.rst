Flat timing 1
=============

Flat timing across both levels had run in the func mode only, on the flow's
SPEF. The script now runs func, shift and mbist at the slow and fast corners,
one session each, on sign-off's SPEF of both levels
(``make flat-timing``), and prints one verdict a session. A mode that the
SDC does not know stops the session (case ``flat-timing-rejects-unknown-mode``).

First run, on the layouts of Top route 2 and Partition route 2 (ns):

=============  ===================  ===================
mode, corner   setup                hold
=============  ===================  ===================
func, slow     -0.0004              +0.2397
func, fast     +1.8292              +0.0691
shift, slow    +15.1710             +0.1537
shift, fast    +18.4953             +0.0600
mbist, slow    -0.0004              +0.2396
mbist, fast    +1.8292              +0.0691
=============  ===================  ===================

The two misses are the path that Top sign-off 1 listed as pending
(``u_acc.acc_table`` to ``u_table_pong`` ``A_DIN[9]``), which mbist mode
shares with func. With the flow's SPEF the same script had read func setup
at +0.075 ns. Shift mode clocks both trees from ``scan_clk`` at 40 ns, so its
setup is wide, and its hold is the tightest at the fast corner.

The flat session on the Metal5 layouts (Partition route 3, Top route 3)
read func setup -0.023 ns and mbist setup -0.163 ns, both inside partition
copies on lane paths with slow edges. They led to the ECO's slow-edge step
(Partition route 3, Withdrawn).

The figures of the final layouts are in the README, from the closing
sign-off run.
