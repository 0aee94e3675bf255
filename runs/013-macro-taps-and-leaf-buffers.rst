Run 013: macro clock taps and faster leaves
==========================================

This run repeats only the clock-tree stage, on run 009's placement, on four threads. It starts from the gate split and balance pads of ``c88880f``, which left the tag RAM's clock 98 ps behind its registers and the insertion at 348 ps at SS before routing. Routing added about 30 ps in run 010, so we want about 320 ps at this stage. Figures come from ``make layout-checks`` on the stage's database, with placement parasitics and no derate.

The tag RAM's tap
-----------------

The tag RAM stands in the north-west corner with its clock pin at (56, 220) um. Its earliest launching registers (``tag_address``) sit near (104, 86). The tap search went up the tree from those registers and stopped at an H-tree net at (109, 84), and the tap buffer stood beside that net's driver. The buffer then drove 190 um of wire to the macro, which got its clock 98 ps after those registers at SS:

.. code-block:: text

    [INFO FLW-0974] macro u_cache/u_tag/u_tag_ram/u_macro clocked from clock_htree_4__net23236, -79.2 ps ahead of register u_cache/u_tag/tag_address\[3\]$_DFF_P_ at its pin

Now each macro is fed from a tap, cluster or leaf net with a pin within 40 um of its clock pin, the latest that still gives a 40 ps lead at the pin, and its buffer (BUFx12f) stands at that net's nearest pin. Pads in front of the buffer take up a lead beyond one pad's delay. H-tree nets and the balance pads' nets are not used, so that the taps leave the balanced leaves alone. In a trial, three macro buffers on one balance pad's net came out 7 to 9 ps short of their lead for two of them.

Insertion
---------

On ``c88880f``'s tree a register's clock spent 217 to 245 ps to the H-tree tap outputs and 60 to 95 ps below its gate. Two changes took 19 ps off the balance target (the latest leaf before padding, flow view with 5% derate):

.. list-table::
   :header-rows: 1

   * - Change
     - Balance target at SS (ps)
   * - ``c88880f``
     - 352.4
   * - no buffers at the fourth H-tree cut, so the third level drives four taps
     - 344.8
   * - BUFx12f in place of BUFx24 as the tree builder's root buffer, which it uses at both levels of each leaf tree
     - 333.3

Two more trials were dropped. Splitting crowded taps at 8 loads in place of 16 added 24 tap buffers and moved the latest register by only 1.4 ps. Two root buffers side by side, one for each half, made the balance target 1.9 ps later.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c88880f``
     - This run
   * - core_clk insertion SS / TT / FF (ps)
     - 347.6 / 282.2 / 252.2
     - 327.4 / 266.6 / 240.0
   * - core_clk skew SS / TT / FF (ps)
     - 52.7 / 42.8 / 42.2
     - 47.0 / 40.1 / 42.9
   * - least macro lead SS / TT / FF (ps)
     - -97.7 / -113.3 / -121.2 (tag RAM)
     - 35.6 / 25.8 / 19.0 (bank 11 at SS, banks 11 and 8 at TT, bank 8 at FF)
   * - mean macro lead SS / TT / FF (ps)
     - 53.7 / 34.6 / 24.9
     - 55.9 / 40.2 / 31.7
   * - balance pads and macro pads
     - 486
     - 490 and 1
   * - hold buffers
     - 6,812
     - 4,744
   * - setup / hold after the stage, flow view (ps)
     - -0.29 / +7.89
     - +2.51 / +8.10

The tag RAM now leads by 49.1 ps at SS. The stage took 13 minutes 25 seconds.

What is open
------------

Insertion is 7 ps over the 320 ps that routing leaves room for. Banks 11 and 8 lead by 35.6 and 38.0 ps at SS, because no tap net within reach is early enough for them. Letting such macros fall back to an H-tree net was tried in a second stage run. It hung four macro buffers on one third-level net, and the pads taken off and put back around them left bank 9 at 30.6 ps, so that change was dropped. The lead shrinks with the corner (about 0.55 of the SS lead at FF), and the macros' 50 ps hold is checked at FF, so the hold buffers on macro inputs have not been counted separately. Neither routing nor sign-off has been run on this tree.
