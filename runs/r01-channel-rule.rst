r01: E-pass channel rule
========================

Run on the reference model with ``runs/r01/compare_channel_rule.py``, four
windows per line, seed 5. Its output is in ``runs/r01/output.txt``.

The first model used each group's own least-squares channel in every E pass
where the group had a reference. From the second iteration that channel is
decision directed, so it reproduces the previous decisions, and the bit
error rate rose with each iteration. Single-tone windows locked their first
decisions for good, and their SNR read 12 to 22 dB against a true 3 to
10 dB, because each one-element group fitted its own noise away.

The fix has two parts. From the second iteration every group takes the
fitted channel, and a group enters the fit only when its angle lies within
an eighth of a turn of the previous fit's prediction, which keeps wrong
decisions out of the fit. With the fitted channel alone and no gate,
single-tone BPSK at 3 dB diverged from 0.0285 to 0.227.

.. list-table:: Bit error rate after iterations 1 and 4, and the SNR read
   :header-rows: 1

   * - Window
     - Own channel
     - Fitted channel with gate
     - Ideal
   * - 12 tones QPSK, 6 dB
     - 0.0235, 0.0271, 6.4 dB
     - 0.0235, 0.0231, 6.0 dB
     - 0.0230
   * - 12 tones QPSK, 3 dB
     - 0.0822, 0.0876, 4.4 dB
     - 0.0822, 0.0817, 3.9 dB
     - 0.0789
   * - 1 tone BPSK, 3 dB
     - 0.0285, 0.0285, 12.5 dB
     - 0.0285, 0.0240, 2.4 dB
     - 0.0229
   * - 1 tone QPSK, 6 dB
     - 0.0228, 0.0234, 17.1 dB
     - 0.0228, 0.0257, 5.8 dB
     - 0.0230
   * - 3 tones QPSK, 6 dB
     - 0.0251, 0.0314, 7.8 dB
     - 0.0251, 0.0253, 5.9 dB
     - 0.0230

Each line has 4,000 to 15,000 bits, so differences under about 0.003 are
within the noise of the run. Single-tone QPSK at 6 dB is no better with the
new rule, and single-tone windows stay above the ideal curve because their
pilots are single elements seven symbols apart.

Not checked: fading channels, and offsets above 0.03 turn per symbol.
