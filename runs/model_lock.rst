Model lock of the workload
==========================

The reference model was run on the workload (four 256-QAM channels, 2,500
symbols each, ``FF_TAPS = 16``) with ``python3 model/gen_vectors.py --out
tests/cases``. The figures below are those of commit 7151e8d and are repeated
in the summary table of the test vectors. Every channel locks within 820
symbols and makes no decision error from its lock on.

Workload channel
----------------

Each channel carries random symbols from a seeded generator through a main
path of gain 1 and the echoes below, then a carrier phase and frequency offset
and complex white noise. The SNR is the mean symbol energy of the
constellation over the noise power. Samples are scaled so that the
constellation step sits 5% below the slicer grid with the reset record
(256-QAM level 15 at 457 LSB), rounded and clipped to 10 bits. The
feedforward filter has to raise its gain by 5% during acquisition.

=======  ================  ===============  ===========  ==========  ====
channel  phase offset      frequency        SNR          echo power  seed
=======  ================  ===============  ===========  ==========  ====
0        1.5 degrees       2e-6 turn/sym    35.0 dB      -23.3 dB    101
1        -1.0 degrees      -3e-6 turn/sym   35.5 dB      -22.3 dB    102
2        2.0 degrees       1e-6 turn/sym    36.0 dB      -23.1 dB    103
3        -2.0 degrees      2.5e-6 turn/sym  35.0 dB      -23.1 dB    104
=======  ================  ===============  ===========  ==========  ====

=======  =====================================================================
channel  echoes as delay in symbols (level in dB, angle in degrees)
=======  =====================================================================
0        -1 (-30, 100), 2 (-26, -40), 6 (-31, 170), 13 (-34, 60)
1        -2 (-33, -120), -1 (-28, 30), 1 (-29, 80), 4 (-27, -150), 9 (-33, 10)
2        -1 (-31, -100), 1 (-26, 140), 3 (-30, -70), 8 (-32, 20)
3        -1 (-27, 200), 2 (-28, 90), 5 (-30, -20), 17 (-35, 120)
=======  =====================================================================

A negative delay is a pre-echo, and the echo power is the sum over the echoes
relative to the main path. At 6.952 Msym/s the frequency offsets are 7 to
21 Hz. Of the 2,500 samples of each channel, 5, 12, 7 and 0 are clipped.

Settings
--------

=====================  =====  ==========================================
field                  value  register
=====================  =====  ==========================================
mu_ff in CMA           5      ``STEP[3:0]``
mu_ff in DD            6      ``STEP[7:4]``
mu_fb                  10     ``STEP[11:8]``
kp                     4      ``STEP[16:12]``
ki                     13     ``STEP[21:17]``
dd_threshold           350    ``THRESH[15:0]``
lock_threshold         80     ``THRESH[31:16]``
=====================  =====  ==========================================

``STEP`` is 0x001A_4A65 and ``THRESH`` is 0x0050_015E. The CMA radius of each
channel is ``E|a|^4 / E|a|^2`` in the units of ``zs`` (242,893 for 256-QAM),
as the specification gives.

Results
-------

=======  =======  ===========  ======================  ==========
channel  DD from  locked from  errors after lock       mse[19:4]
=======  =======  ===========  ======================  ==========
0        214      608          0 of 1,892              37
1        222      814          0 of 1,686              33
2        225      744          0 of 1,756              30
3        225      670          0 of 1,830              35
=======  =======  ===========  ======================  ==========

"Locked from" is the first symbol from which the lock flag stays high to the
end. Errors are counted against the transmitted symbols, delayed by the centre
tap (8 symbols), with no quadrant rotation. The MSE is the register value
after the last symbol. The model tests also run each profile at four other
seeds; those 16 channels lock between symbols 656 and 1,063 without an error.
With ``FF_TAPS = 12`` the workload channels lock at 1,169, 617, 816 and 643,
and with 20 at 833, 588, 628 and 648. The other modulations lock by symbol
518 on the same profiles (cases mod16 to mod128).

Cause and fix
-------------

The first settings (every step 8, dd_threshold 150, lock_threshold 60) never
left CMA. Sign-data CMA on 256-QAM corrects the gain within a few hundred
symbols but removes little of the echo in 2,500 symbols, so the MSE stays
near 300 to 400, about that of random decisions (341). The switch to
decision-directed mode must therefore come from the MSE falling from its reset
value, which it does about 220 symbols after the start with dd_threshold 350.
Decision-directed adaptation then removes the echoes, and its steps set the
lock time: larger feedforward steps (6 rather than 8) and a smaller feedback
step (10) acquire fastest, because the feedback filter updates 24 taps on
every decision and larger feedback steps make its sum too noisy. kp 4 and ki
13 give a damping factor near 1 for 256-QAM and near 0.5 for 16-QAM.

=====================  ==============  ===============  ===============
steps CMA, DD, FB      dd_threshold    locked channels  locked from
=====================  ==============  ===============  ===============
8, 8, 8                150             0 of 4           none
8, 8, 8                350             4 of 4           1,537 to 1,970
5, 6, 10               350             4 of 4           608 to 814
=====================  ==============  ===============  ===============

Limits
------

Acquisition relies on decision-directed adaptation from an eye that CMA has
not opened, and the carrier loop runs only in decision-directed mode. The
following channels, each at eight seeds, show where that ends. Every decision
error seen after lock falls on a symbol whose centre-tap sample was clipped to
10 bits.

=============================================  =======  ====================
channel (others as workload channel 0)         locked   errors after lock
=============================================  =======  ====================
one post-echo of -20 dB at delay 2             6 of 8   none
six echoes of -27 to -37 dB (total -23.2 dB)   8 of 8   1 channel, 1 error
six echoes of -25 to -35 dB (total -21.2 dB)   8 of 8   3 channels, 1 to 2
phase offset 3 degrees                         8 of 8   none
phase offset 5 degrees                         5 of 8   1 channel, 2 errors
frequency offset 5e-6 turn per symbol          8 of 8   none
frequency offset 1e-5 turn per symbol          7 of 8   every channel, 3 to 7
=============================================  =======  ====================

The clipping comes from headroom. With the reset record, 256-QAM level 15
sits at 480 LSB, so a corner point turned by the carrier offset (up to
15 times the square root of 2 on one axis at 45 degrees) leaves the 10-bit
range unless the input is scaled down and the feedforward gain raised to
match. The workload keeps the turn within about 5 degrees, which clips
0.24% of its samples and costs no decision.
