Latency on the final netlists
=============================

We ran ``make latency`` on copies of the final databases of ``top_first_pass.rst`` and
``slice_second_signoff.rst`` (``6_final.odb`` of both levels, stamps ``f5b487f0`` for the top and ``eed71ad1`` for
the slice). The rule writes both netlists from the databases, reads every cell flavour as RVT, and simulates the top
netlist with its four slice instances, the project's macro models and the kit's cell models in Icarus. The
testbench issues five single-group commands, each after the previous one has written and responded, and counts
edges from the command handshake (edge 0) to the edge at which the write enables of the slices' bank macros
(``u_slice*/u_bank_*.u_macro``) are sampled high.

Results
-------

``MUL_LANES`` is 8. Every command has 32 bytes, unaligned sources and an aligned destination, so all four slices
write at the same edge.

.. list-table::
   :header-rows: 1

   * - Command
     - ``cmd_data``
     - Write edge
     - Planned
     - Bound
   * - ADD int8
     - ``0x0020505841600080``
     - 11
     - 11
     - 12
   * - MUL int8
     - ``0x0020597084e08090``
     - 13
     - 13
     - 14
   * - MUL int16
     - ``0x00206238c86100b0``
     - 13
     - 13
     - 14
   * - DOT int8
     - ``0x00206aa90ea18091``
     - 13
     - 13
     - 14
   * - DOT int16
     - ``0x0020734950a200b1``
     - 13
     - 13
     - 14

::

    latency: ALU ADD int8  11 cycles, bound 12, pass
    latency: MUL MUL int8  13 cycles, bound 14, pass
    latency: MUL MUL int16 13 cycles, bound 14, pass
    latency: DOT DOT int8  13 cycles, bound 14, pass
    latency: DOT DOT int16 13 cycles, bound 14, pass
    latency: 5 of 5 commands within bounds, results and responses correct

The scratchpad is filled with random bytes through the macro models before reset. After each write the testbench
reads both copies of the written rows back and compares the 32 bytes with its own result, and it checks that
the banks were written at exactly one edge and that the command's one response arrived without the error bit.
All of these held.

The check was seen to fail twice. With ``LATENCY_ARGS="+alu_bound=10 +mul_bound=12"`` every figure is over
its bound and make stops::

    latency: ALU ADD int8  11 cycles, bound 10, fail
    FAIL ADD int8: write 11 cycles after issue, bound 10
    ...
    latency: 0 of 5 commands pass, 5 failures
    make: *** [mk/latency.mk:20: latency] Error 1

With the write enables of the slice netlist's bank macros tied to 0 in a copy of the netlist, no write is seen and
the run ends with ``no bank write in slice 0 within 64 cycles of issue`` for every slice and command.

What was not checked
--------------------

The run is zero-delay and counts cycles only, so it says nothing about whether the paths meet 1 ns. That is the
flat timing run and sign-off. We tried an annotated run at TT with an SDF file that OpenSTA wrote from the flat
netlists and their SPEF, and stopped it after 31 minutes, still inside ``$sdf_annotate``. It was compiled without
``-ginterconnect``, so each of the 215,911 interconnect delays failed to annotate, and the SDF's triplets have no
typical value. We did not try again, because such a run would still not show what matters. Icarus runs none of
the kit's timing checks, and the macro models have no specify block for their 218 ps clock-to-output.

In the zero-delay run the clock reaches every register through the netlist's clock buffers in zero time. The
correct results show that no register took its data an edge early. Only one command of each kind was issued,
without contention, so hazards, write slots and DMA traffic were not part of this run.
