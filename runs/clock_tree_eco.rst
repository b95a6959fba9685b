Chip clock tree: trunk, setup margin and branch balance in the ECO
==================================================================

The fifth attempt at the specification's tree targets (section Clock tree,
Tree targets). The fourth, a trial beside the flow (``clock_balance_trial.rst``),
balanced the gate branches on the routed layout and left four branches late,
held by the setup paths into them, the insertion at 3.17 ns on leaf-buffered
registers, and scan shift's figures in the sample FIFO's tree. This attempt
puts the trial's steps into the ECO (``flow/baitfish_rx/eco.sh``) and adds
three steps, each aimed at one of those causes.

Causes read on the release layout
---------------------------------

The release layout (commit 7db0b91, make signoff with an empty build) was
timed at the slow corner on the ECO's extraction, clock paths walked back to
the pad:

- The clk_core pad drives the root buffers at the core's centre over about
  0.9 mm of wire: 0.34 ns in the pad, and the first root buffer, with about
  0.6 ns of input slew, takes 0.33 to 0.43 ns where the tree's other
  sg13g2_buf_16 take 0.13 to 0.2 ns. Every clk_core register carries it.
- The branches that the trial could not move are held by a few registers each:
  bank 5 to 7's input registers on the crossbar's clones 3, 6 and 7
  (setup slack 0.075 to 0.18 ns with the derates), the tracker's request bank
  registers on its clone 3 and ``shift[1]`` on its own gate, and bank 2's
  return data registers. Every other register of those branches has 1 ns or
  more. Those paths had last been repaired at global routing.
- In scan shift, clk_core reaches the sample FIFO through the sample clock
  multiplexer's A1 pin, behind a chain of two sg13g2_buf_2 that the placement
  estimate set. The sample clock's chains (the trial's third variant) delay its
  early registers in both modes, so the FIFO's tree arrived about 0.4 ns after
  clk_core's median in shift.

What the ECO does now
---------------------

After the clock leaves, in this order, each step a session of its own whose
changed nets alone are routed again (``eco_route.tcl``, every other wire
held):

1. ``eco_trunk.tcl``: two sg13g2_buf_16 repeaters on the trunk, one just
   inside the core at the pad and one halfway to the root buffers (908 um).
2. ``eco_repair.tcl`` with ``ECO_SETUP_MARGIN=0.3`` and hold left to the later
   sessions: 23 cells upsized and 4 pin swaps on the 40 endpoints under 0.3 ns,
   setup from +0.009 to +0.308 ns (routed, slow corner, derated).
3. ``eco_balance.tcl`` (the trial's second variant), ``eco_sample_balance.tcl``
   (its third) and ``eco_shift_balance.tcl``, new: each test clock
   multiplexer's branch is moved towards clk_core's median in the shift mode by
   stages out of or into its A1 chain (the sample clock's lost its two stages;
   the SPI clock's and the divided clock's gained one each).
4. The timing repair, as before.

Two faults found on the way are fixed in the same change. The resizer's pin
swaps change a cell's connections without moving it, which the ECO's
bookkeeping did not see: the swapped pins kept their old wires, and eight
drivers came out of extraction not fully connected (the clock-tree check
counts that as a miss). ``eco_write_changes`` now lists the old and new nets of
every pin whose net changed. The resizer crashes (signal 11 in the global
router's callback) when it swaps a cell's master on a database that
``eco_route.tcl`` wrote, so the setup margin session runs on the trunk
session's database, before the trunk's nets are routed. The router's
iterations are cut from 64 to 20 a routing attempt, since markers against a
held net stay to the last iteration (25 s each), and six attempts are allowed.

Results
-------

RESULTS_PLACEHOLDER
