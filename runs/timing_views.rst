Timing views and their derate
=============================

The top is timed, in its flow and in ``signoff``, against the tile's Liberty views, which ``flow/tile/abstract_lib.tcl`` writes with OpenSTA's ``write_timing_model``, one corner a session. On C46's final layout our flat timing read dispatch lane 5's ``lane_select[4]`` into tile 4's ``disp_src2_tag[1]`` 43 ps worse than the views did (-22.3 ps flat, +20.4 ps against the view at SS), and its setup arc at that pin 303.7 ps where the flat path asked 342.8 ps.

Cause
-----

``write_timing_model`` leaves ``set_timing_derate`` out of every arc, on purpose (the OpenROAD issue "write_timing_model doesn't consider set_timing_derate" and the OpenSTA maintainer's answer in "Warn when derating is present when calling write_timing_model": the level above derates the model again). That holds for the model's delay arcs, but not for its timing checks. A small block (``tests/cases/model_checks``: an input through three BUFx2 into a flop whose clock passes three BUFx2), timed in ``sta`` at SS:

- the model written with the 5% derate of our constraints and the one written without it are the same file but for the library name;
- the block's own timing with the derate asks 26.30 ps of setup at the input for a rising edge and 25.04 ps for a falling one, where the model's setup arc reads 19.90 and 18.10 ps; hold 2.66 and 14.62 ps against the model's -3.74 and 7.65 ps;
- in a top with the same derate the model's clock-to-output arc is derated (149.79 to 157.28 ps), its setup arc is not (18.10 ps either way).

So each setup and hold arc at a block input loses 5% of the block's own data path and clock tree, and the top's timing at the tile's inputs is optimistic by that much: on a tile input with a few hundred ps of logic behind it and the tile's clock tree, some tens of ps. Our flat timing, which reads the tiles' netlists and extractions with the top's derate, never had the gap.

Mend
----

``flow/common/model_checks.tcl``, sourced after ``write_timing_model`` by the tile's abstract (``flow/tile/abstract_lib.tcl``) and by the top's hand-off view (``flow/views/liberty.tcl``), measures each data input's setup and hold checks per transition at the input, once with the constraints' derate and once without (a plain input delay on the input's launching clock in place of its reference-pin delay, and the paths to the outputs cut), and adds the difference to that input's setup and hold arcs. An arc on an input without a measured offset stops the session, as does a table written over several lines.

``make check-model-checks`` writes the small block's model so and times the block's input in a top against it and against the block's netlist: the four slacks (setup and hold, rising and falling) agree to 0.01 ps (1023.70, 1024.96, 197.34, 185.38 ps). ``make check-model-checks-bad`` times the model as ``write_timing_model`` leaves it, which differs by 6.4 to 7.0 ps on each, and gives the step a model with an arc on an input that has no offset, which stops it. Both run in ``make ci``.

On the tile, ``flow/tile/abstract_lib.tcl`` at SS on the stitched placement of the rebuild under way (placement parasitics, ideal clocks, so the clock tree's part is not in it; outside make, 105 s): 5,576 setup and hold arcs on 697 pins raised, setup by +1.0 to +45.9 ps and hold by +1.0 to +15.7 ps. By input group (the larger of the rising and falling setup offsets)::

    issue_disable        1 pin    45.9 ps
    result_tag          54 pins   26.8 to 32.2 ps
    result_valid         6 pins   24.9 to 26.5 ps
    wake_tag            72 pins   20.2 to 24.1 ps
    disp_src1/2_tag     18 pins   20.6 to 23.2 ps
    rst_n, scan_en       2 pins   19.5, 18.9 ps
    wake_valid           8 pins   17.4 to 19.3 ps
    disp_src1/2_ready    2 pins   15.1, 16.4 ps
    result_value       384 pins   12.3 to 18.1 ps
    disp_src1/2_value  128 pins    2.2 to 5.7 ps
    scan_in, disp_valid, disp_opcode, disp_dst_tag   1.1 to 3.7 ps

The routed tile adds 5% of its clock tree's insertion delay below the clock pins, about 13 ps at SS (mean insertion 260.2 and 254.0 ps on clk_a and clk_b in the rebuild's tree stage, as T13's). The dispatch tags' 21 to 23 ps and that 13 ps make up most of the 39 ps by which C46's flat path into ``disp_src2_tag[1]`` asked more than the view's arc.

Left as it is: the model's checks are scalars for an input edge of no transition time, while the top drives the tiles' inputs with real edges (up to the flow's 320 ps limit). With a BUFx2 in front of the small block's input, flat timing read 4.1 ps less setup slack and 2.9 ps more hold slack than the derated model did. This part of any gap between flat and view timing remains, and our flat timing stays the measure of it.
