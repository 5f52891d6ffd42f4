Receive correction and pulse detector
=====================================

``iq_correct`` and ``pulse_detect`` run on ``adc_clk``.
``iq_correct`` applies the receive correction of :doc:`datapath` to every ADC word, and its output register is the detector input.
``pulse_detect`` finds the leading and trailing edges, estimates the frequency over ``le .. le + 26``, decides the hop, measures the level and exponent, and hands its events to ``sample_crossing`` in the cycle of the sample that carries them.
Both modules compute exactly the integer operations of :doc:`datapath`, and the development testbench compares them with the bit-exact model sample for sample.

Receive correction
------------------

The offsets are folded into one constant, so the two multipliers take the ADC words directly.

.. code-block:: text

   K     = RX_OFFSET_I * RX_C_QI + RX_OFFSET_Q * RX_C_QQ
   K_q   = (2**13 - K) >> 4
   rx_q  = sat18((adc_i * RX_C_QI + adc_q * RX_C_QQ + K_q) >> 10)
   rx_i  = (adc_i << 5) - (RX_OFFSET_I << 1)

This equals ``sat18(round_14(a * RX_C_QI + b * RX_C_QQ))`` for every input, because ``a * C = 16 * adc * C - offset * C`` and a remainder below 16 cannot carry across a multiple of ``2**14``.
``K`` is rebuilt bit-serially from a snapshot of the four registers in a loop of 18 cycles, and the snapshot, ``K_q`` and the offset take effect together, so every sample is corrected with one consistent set.
A register write therefore reaches ``rx`` within 37 cycles.

The correction takes two cycles, the products in the first and the sum, rounding and saturation in the second.
A multiplier of the LFE5U costs 3.1 ns and its routing about 2.4 ns more, so the same logic in one cycle reached only 100.8 MHz on grade 8 and 88.6 MHz on grade 7 out of context, which fails grade 7 at the 100 MHz of ``adc_clk``.
The ADC-to-detector latency of 4 samples in :doc:`datapath` therefore holds only if ``adc_capture`` presents ``adc_i`` and ``adc_q`` one cycle earlier than with a one-cycle correction, for example straight from its word-alignment multiplexer without an output register.

``rx_valid`` stays low while ``cfg_loaded`` is low and rises 20 cycles after it, once the first set is complete.
While ``rx_valid`` is low, ``rx_i`` and ``rx_q`` are zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``adc_clk`` and ``adc_rst``
   * - ``cfg_loaded``
     - in
     - 1
     - the mirror holds the full register set
   * - ``cfg_rx_offset_i``, ``cfg_rx_offset_q``
     - in
     - 16
     - ``RX_OFFSET_I``, ``RX_OFFSET_Q``
   * - ``cfg_rx_c_qi``, ``cfg_rx_c_qq``
     - in
     - 18
     - ``RX_C_QI``, ``RX_C_QQ``
   * - ``adc_valid``, ``adc_i``, ``adc_q``
     - in
     - 1, 12, 12
     - aligned ADC words
   * - ``rx_valid``, ``rx_i``, ``rx_q``
     - out
     - 1, 18, 18
     - corrected sample, ``s18.5``, two cycles after its ADC word

Edges
-----

In the cycle in which sample ``n`` is at the detector input, ``m[n]`` is compared with both thresholds.
An invalid sample (``rx_valid`` or ``cfg_loaded`` low) is below neither threshold.
The leading edge ``le`` is confirmed in the cycle of sample ``le + 2``, and ``trig_pulse`` is high for samples ``le + 3`` to ``te + 7``, or to ``b`` when a break at sample ``b`` closes the pulse.

The trailing edge is decided in the cycle of sample ``te + 7``, which also carries ``EV_TRAIL``.
That decision needs ``m[te + 7]``, so ``ev_code[1]`` and ``ev_data[39]`` are driven by logic from the current ``rx`` sample through the magnitude compare and one LUT.
``sample_crossing`` must register both without further logic in between.
Every other bit of ``ev_code`` and ``ev_data`` comes from registers.

A pulse is long only when no run of eight quiet samples starts in ``le + 27 .. le + 131071``.
A run that starts at or before ``le + 131071`` but ends after it is still the trailing edge, as in the model.

Frequency estimate
------------------

Every sample passes the same five-stage phase pipeline, whether or not a pulse is open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle of sample ``n``
     - Work
   * - 1
     - ``n``
     - ``|rx_i|``, ``|rx_q|`` and their signs
   * - 2
     - ``n + 1``
     - larger part and the position of its leading one
   * - 3
     - ``n + 2``
     - six bits of each part from the leading one, table address ``{an - 32, bn}``
   * - 4
     - ``n + 3``
     - table read, sign of the octant fold applied
   * - 5
     - ``n + 4``
     - ``phi[n]``, the step ``d[n]``, and ``w[n] = (d[n] - d[1]) mod 4096``

The table is a 2,048 x 10 bit ROM in two block RAMs, written by ``scripts/gen_detect_tables.py`` into ``rtl/detect_phase_rom.v``.
The weighted sum is formed as

.. code-block:: text

   S = 4096 * d[1] + sum over k = 2 .. 26 of V[k] * w[k]

which is the ``S`` of :doc:`datapath` exactly, because the weights sum to 4096 and ``w[1] = 0``.
``d[1]`` is ready in the cycle of sample ``le + 6``, when stage 5 first needs it, and is held from then on.
``V[k] * w[k]`` is formed on one multiplier in the cycle of sample ``le + k + 5`` and added one cycle later, starting from ``4096 d[1]``.

The decision path from the last window sample has seven cycles.

.. list-table::
   :header-rows: 1

   * - Cycle of sample
     - Work on sample ``le + 26``
     - Work on the sum
   * - ``le + 26``
     - stage 1
     - product of ``k = 21`` formed, ``k = 20`` added
   * - ``le + 27``
     - stage 2
     - product of ``k = 22`` formed, ``k = 21`` added
   * - ``le + 28``
     - stage 3
     - product of ``k = 23`` formed, ``k = 22`` added
   * - ``le + 29``
     - stage 4
     - product of ``k = 24`` formed, ``k = 23`` added
   * - ``le + 30``
     - stage 5, ``w[26]``
     - product of ``k = 25`` formed, ``k = 24`` added
   * - ``le + 31``
     -
     - ``S`` = sum of ``k <= 24`` + product of ``k = 25`` + ``33 w[26]``
   * - ``le + 32``
     -
     - ``theta = (S + 2**7) >> 8``, ``hop = clamp((320 S + 2**31) >> 24)``, registered
   * - ``le + 33``
     -
     - ``EV_PULSE`` on the output

The level runs on the magnitudes of stage 1.
The running peak starts with sample ``le`` in the cycle of sample ``le + 2`` and holds ``le .. le + 26`` in the cycle of sample ``le + 28``.
``level`` and ``exp`` follow in the next two cycles and stay until the next pulse.

Events
------

.. list-table::
   :header-rows: 1

   * - Code
     - Carried by
     - Crossing word bits 77:38
   * - 1, ``EV_PULSE``
     - ``le + 33``
     - hop in 45:38, exp in 48:46, level in 60:49, theta in 76:61, 0 in 77
   * - 2, ``EV_TRAIL``
     - ``te + 7``
     - ``long`` in 77, ``lost`` in 76, 0 in 75:38
   * - 0
     - every other valid sample
     - 0

No event is presented on an invalid sample, so ``ev_code`` is 0 whenever ``rx_valid`` is low.
The table gives ``ev_data`` as the detector drives it; ``sample_crossing`` then adds the last pulse's hop, exponent and a valid flag to every code 0 and code 2 word (:doc:`datapath`).

Stream breaks and resets
------------------------

Let ``b`` be the first invalid sample while a pulse is open.
The detector closes the pulse at its last valid sample, so no echo is left open when the ADC clock stops.

.. list-table::
   :header-rows: 1

   * - Break
     - Outcome
     - Next leading edge
   * - ``le + 2 <= b <= le + 33``
     - the pulse is dropped before its ``EV_PULSE``, no event, ``DET_LOST`` counts it
     - ``b + 7`` or later
   * - ``b >= le + 34``
     - ``te = min(b - 1, le + 131071)`` with ``lost``, and ``long`` when ``b - 1 >= le + 131071``; ``EV_TRAIL`` is sent on sample ``te + 7`` only if that sample is valid, which needs a break of at most six samples
     - ``te + 8`` or later

A reset of ``adc_clk`` alone clears the detector with the pulse in it.
The ``sys_clk`` side sees a run of code-3 samples from the first sample lost, and no ``EV_TRAIL`` follows, so ``pulse_history`` must close the open pulse as lost at its last valid sample.
After the reset ``iq_correct`` keeps ``rx_valid`` low until ``cfg_loaded`` has been high for 20 cycles, so the run lasts at least that long.
A pulse still present at the ADC when valid samples return is found again as a new pulse, with its leading edge no earlier than the first valid sample.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Address
     - Bits
     - Access
     - Reset
     - Meaning
   * - ``RX_OFFSET_I``, ``RX_OFFSET_Q``
     - ``0x000140``, ``0x000141``
     - 16
     - rw
     - 0
     - offsets, ``s16`` in 1/16 ADC LSB
   * - ``RX_C_QI``, ``RX_C_QQ``
     - ``0x000142``, ``0x000143``
     - 18
     - rw
     - 0, 32768
     - Q correction, ``s18`` with 32768 for 2.0
   * - ``DET_THR_ON``, ``DET_THR_OFF``
     - ``0x000200``, ``0x000201``
     - 19
     - rw
     - ``0x7ffff``
     - thresholds on ``m``; the reset value finds no pulse
   * - ``DET_PULSES``
     - ``0x000202``
     - 32
     - ro
     - 0
     - ``EV_PULSE`` events sent
   * - ``DET_LONG``
     - ``0x000203``
     - 32
     - ro
     - 0
     - pulses closed as long
   * - ``DET_LOST``
     - ``0x000204``
     - 32
     - ro
     - 0
     - pulses closed or dropped by a break

The lists are ``regs/rxcorr.csv``, in the capture block's range, and ``regs/detector.csv``.
The counters are cleared by ``adc_rst`` and advance one cycle after their event.

Resources and timing
--------------------

The figures below are from ``yosys synth_ecp5`` of each module alone.
A LUT figure counts two LUTs for every carry cell.

.. list-table::
   :header-rows: 1

   * - Module
     - LUTs
     - of which carry
     - Flip-flops
     - Block RAMs
     - Multipliers
   * - ``iq_correct``
     - 486
     - 148
     - 357
     - 0
     - 2
   * - ``pulse_detect``
     - 1,396
     - 542
     - 509
     - 2
     - 1

``make ooc UNIT=pulse_detect`` (or ``tb/detect/timing.sh``) places and routes both modules out of context through ``scripts/ooc.py`` at 133.3 MHz on grades 8 and 7 and seeds 1 to 4, with registers on every port in ``tb/detect/detect_timing_top.v`` in place of ``adc_capture``, the register mirror and ``sample_crossing``.

.. list-table::
   :header-rows: 1

   * - Grade
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - 8
     - 167.9 MHz
     - 166.4 MHz
     - 163.6 MHz
     - 174.0 MHz
   * - 7
     - 150.4 MHz
     - 146.4 MHz
     - 149.3 MHz
     - 142.5 MHz

On grade 7 the slowest path is the six-bit normalization of stage 3 into the table address (7.0 ns), and the trailing-edge compare into the crossing register is next.
These are unit figures only, and the routed paths inside the whole image are not yet checked.

Verification
------------

``python3 tb/detect/run_detect.py`` drives ``iq_correct`` and ``pulse_detect`` with random streams of tone pulses in noise, with random correction coefficients and thresholds, saturating inputs, pulses 8 samples apart, breaks of 1 to 30 samples at chosen places in the pulse, and resets.
It checks every ``rx`` sample, every event at its sample with all its data, the ``trig_pulse`` edges and the counters against ``tb/detect/detect_ref.py``, which follows this chapter and :doc:`datapath` literally.
With ``--model`` it also compares hop, exp, level, theta and the trailing edges of every pulse in the streams without breaks or resets with ``model/drfm_model.py``.
With ``--long`` it adds a pulse longer than 131,071 samples, once clean and once with a break just before its deadline.
It prints ``N passed, M failed`` and fails on any difference, on an unknown ``ev_code``, ``trig_pulse`` or ``rx_valid`` after reset, on an unparsed log line and on a missing simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--pulses 400 --seed 1 --long --model``, Verilator
     - 586 passed, 0 failed, 434 pulses compared with the model
   * - ``--pulses 150 --seed 2 --model --sim iverilog``
     - 144 passed, 0 failed

Register writes in mid-stream, ``cfg_loaded`` falling while a pulse is open, and the whole image around the two modules were not simulated.
