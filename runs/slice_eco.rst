Slice: post-route ECO and sign-off
==================================

The slice of ``slice_second_signoff.rst`` missed setup by 10.1 ps at SS on ``wr_in[78]`` to bank b1's write data
and by 2.9 ps on ``ft_res_in[7]`` to ``ft_res_out[7]``, and one pin had 334 ps of slew against 320. A first ECO
with ``repair_timing`` and an incremental route was stopped when the router started over on every net. Two
causes were found on a copy of the routed slice:

- ``extract_parasitics`` rewrites the wires of the database it runs on: a DEF written after it had 1,379 patch
  rectangles in place of 26,900, and the router's checker went from 301 markers to 69,569. The router then read
  that damaged routing. Extraction now runs in a session of its own (``flow/lib/extract.tcl``).
- ``repair_timing`` on a routed database destroys the wires of the nets on each cell it changes (six nets lost
  theirs).

The ECO stage (``flow/lib/eco.tcl``, commit 0683534) therefore swaps threshold flavours alone, whose views share
every pin and blockage shape, so that no wire moves. It makes the driver of each slew miss one flavour faster,
then the slowest cell of the worst path, until setup has 5 ps at SS, and checks hold at FF in a session of its
own. It stops if a cell changes more than its flavour, a net loses its wire or the checker's markers change::

    eco: place619 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    eco: _24944_ BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    eco: hold2008 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
    eco: 301 routing markers before and after
    slack SS setup 9.7 hold 23.6
    slack FF setup 71.9 hold 4.7

The wire check, the marker comparison and the FF hold check were each seen to stop a bad database on the copy.
``make final-slice`` then wrote the GDS and the views, and ``signoff run signoff/vpu_slice.toml`` (after a run
with ``--record``, and with the slice's rows taken out of ``signoff/pending``) gave::

    SIGNOFF PASS vpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The routed database is the one of ``slice_second_signoff.rst``. ``flow/lib/route.tcl`` has changed since (a
marker report every pass, and an optional bound on passes that the slice does not set), so make's stamp asks
for the slice to be routed again, and this run was made with ``make final-slice -o build/vpu_slice/6_2_route.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After
   * - setup slack SS / TT / FF (func, sign-off)
     - -10.1 / +55.4 / +71.9 ps
     - +9.2 / +55.4 / +71.9 ps
   * - hold slack SS / TT / FF (func, sign-off)
     - +31.3 / +17.5 / +7.0 ps
     - +31.3 / +17.5 / +7.0 ps
   * - pins over their slew limit
     - 1
     - 0
   * - SLVT cells
     - 16
     - 18
   * - static IR drop, clock slew at TT, port-register skew
     - 0.25%, 26.3 ps, 38.1 ps
     - 0.25%, 26.3 ps, 38.1 ps
   * - power on the workload, of which macros
     - 44.1 mW, 38.1 mW
     - 44.1 mW, 38.1 mW
   * - coverage of lines, branches; mutants caught
     - 100%, 100%; 96.7%
     - 100%, 100%; 96.7%

The top's ``levels`` check, run alone afterwards, passes on this run. The top of ``top_first_pass.rst`` was built
on the slice's views from before the ECO, and its GDS holds that earlier slice.
