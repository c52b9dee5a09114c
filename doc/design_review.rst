Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each finding
below has its failing case, its severity, the fix that the design now carries (or the reason for
none) and the test or run that covers it. Bench runs are named as ``signoff`` names them
(``test=NAME``), model tests by their pytest name in ``model/test_model.py``.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - One half swap for two asynchronous ports: with port B 500 ns behind port A, port A's first
       words of the next frame land in the closing half or overflow the 8-entry FIFO.
     - high
     - Each port has its own frame counter and half select and swaps at its own Nth frame. The
       snapshot closes when every aligned port has swapped. The slip rule drops a frame of a port
       that runs a whole frame ahead.
     - ``test=offset320``, ``test=offset600``, ``test=ppm200``, ``test=reset_a``
   * - A2
     - A hardened lane with registered outputs makes bank access six cycles.
     - high
     - The chip is flat and the lane soft. The lane select sits in the crossbar ahead of the
       bank-side register, and no other register is on the bank paths.
     - The crossbar's fifth-edge assertion in every bench run, and the bank latency note from the
       placed and routed timing (``scripts/bank_latency.tcl``)
   * - A3
     - Broadcast reads collide with covariance write-backs in the banks in every other row block.
     - high
     - Shared operands come from the broadcast register file. Lanes read on even and write back on
       odd cycles.
     - ``test_access_plan`` for LANES 3 to 6, and the crossbar's conflict assertion in every run
   * - A4
     - The covariance update C - C/2^s + P grows by 2^s and overflows 32 bits.
     - high
     - Leaky-average form C + (P - C)/2^s with a saturating add.
     - ``test=fullscale`` (cov_shift 15, full-scale tone) and
       ``test_fullscale_covariance_does_not_saturate``
   * - A5
     - The sizing rule can pick three lanes while the throughput goal assumes four.
     - medium
     - The window minimum follows LANES (64, or 96 for three lanes), and an unfinished snapshot skips
       the next window and sets the overrun bit.
     - ``test=minwindow``, ``test=overrun``
   * - A6
     - Four hardened lanes do not fit the center and wall off Metal1 to Metal4.
     - high
     - Soft lanes, kept near the crossbar by placement guides.
     - The placement run with its density and congestion pictures, and global route with no overflow
   * - A7
     - Each bank channel would carry every lane's request bus (432 wires in 416 tracks).
     - high
     - The lane select is made before the long wire, so a channel carries only its two banks' 280
       wires. Channels are at least 100 um.
     - Global route with no overflow in the channels; ``scripts/check_floorplan.py`` holds the channel
       height
   * - A8
     - spi_miso cannot be high-impedance on an output pad.
     - medium
     - ``sg13g2_IOPadTriOut16mA`` enabled while spi_cs_n is low, with the enable path constrained.
     - ``test=spi`` (high-impedance check) and the SDC's output enable path
   * - A9
     - spi_cs_n clears a write before the core takes it.
     - medium
     - spi_cs_n resets only the bit counter and shift register. The toggle and held word are reset by
       rst_n alone, and the least spacing is given.
     - ``test=spi`` (spi_cs_n raised 25 ns after the last edge, back-to-back transfers at 50 ns)
   * - A10
     - The 38 south pads cannot all bond to the south side of a 64-lead QFN.
     - high
     - The hand-off pad list maps every pad to a lead in order with wire length and angle, and
       proposes down-bonds for the ground pads. The package fit stays open for the customer.
     - The pad list in the hand-off, and the open item in the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With every coil's cardiac output j*m(t), the projection is purely imaginary, so its real part
       carries no motion and no trigger.
     - high
     - A leaky average of the squared projection gives twice the unknown phase, and the projection
       is turned back by half of it on the branch nearest the previous one before its real part is
       taken.
     - ``test_quadrature_cardiac_follows_motion``, ``test=review``
   * - B2
     - A zero eigenvector never recovers, because C times zero is zero.
     - high
     - The clear pass loads the unit vector of coil 0, and a zero norm selects the next coil's unit
       vector in rotation and flags the band invalid.
     - ``test_zero_start_recovers``, ``test=review``
   * - B3
     - The respiratory eigenvector locks to the static pilot carrier instead of the motion.
     - high
     - A slow per-coil mean is removed from the respiratory outputs before the covariance update and
       the projection.
     - ``test_static_carrier_respiratory_follows_motion``, ``test=review``
   * - B4
     - No rule realigns a port's window after that port alone is reset.
     - high
     - After its reset a port discards frames until the aligned port next swaps, and its coils are
       flagged invalid until then.
     - ``test_port_reset_realigns``, ``test=reset_a``, ``test=reset_b``, ``test=resets``
   * - B5
     - History samples clip for pilot tones above an eighth of full scale.
     - high
     - The history shift is ceil(log2 N) + 4 less a register gain of 0 to 4, with rounding and a
       sticky saturation bit.
     - ``test_history_headroom``, ``test=fullscale``
   * - B6
     - Covariance updates from weak signals round to zero.
     - high
     - A hashed dither, uniform in [0, 2^s), is added before the shift, so the mean update is exact.
     - ``test_weak_signal_builds_covariance``, ``test=review``
