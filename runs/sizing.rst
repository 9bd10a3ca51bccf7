Field width sizing
==================

The stage partition was synthesized at each accepted field width to choose
``FIELD_W``, the width whose partition comes nearest the planned 24,000 cells.
Each run used the slow corner (SS, 0.63 V, 100 C), RVT and LVT cells, the
functional constraints of ``constraints/`` and the same settings as the flow:
every register of the RTL kept, instantiated clock gates kept and flops mapped
to cells that have a scan twin. The top was built in the same runs with the
partition as a black box, so its figures are its own cells alone.

Command, once for each width (16, 32 and 64)::

    make synth-stage synth-top FIELD_W=16 SYN=build/syn/width16

Results
-------

=========  ===========  =========  ============  ===========  =========  ==========  =========
FIELD_W    stage cells  registers  logic (um2)   with macros  top cells  registers   top logic
=========  ===========  =========  ============  ===========  =========  ==========  =========
16         27,270       5,831      4,201         9,705        9,393      4,421       1,575
32         14,619       3,623      2,294         7,797        8,881      4,293       1,487
64         9,348        2,807      1,486         6,990        8,625      4,229       1,443
=========  ===========  =========  ============  ===========  =========  ==========  =========

Areas are in square microns. The eight macros add 5,504 um2 at every width.
By the estimate of the layout that synthesis makes, every build meets the
889 ps clock at the slow corner, with 7 ps to spare at 16 bits and 26 ps at 32.

Choice
------

16 bits comes nearest the plan: 27,270 cells are 14% above 24,000, where
32 bits fall 39% short. The crossbar sets the difference, since halving the
field width doubles the fields and the sources each field selects from.

At 16 bits the partition holds 5,772 ``clk`` flops and 59 ``reg_clk`` flops,
so it needs 24 ``clk`` chains of at most 250 flops and one ``reg_clk`` chain,
25 in all. The top holds 4,356 ``clk`` flops and 65 ``reg_clk`` flops, which
give 18 and 1 chains, 19 in all.

Not checked
-----------

The counts are taken before layout: they hold no scan flops, port buffers,
clock tree, repair or hold buffers. The locked ceilings (48,000 cells for the
partition, 34,000 for the top) leave room for these. No width was placed.
