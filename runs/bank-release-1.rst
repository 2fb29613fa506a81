bank-release-1: the bank rebuilt from a clean clone
===================================================

A fresh clone of commit ``d40b1ec``, with an empty ``HOME`` and an empty ``build/`` folder, ran
``make pe_dir_bank-signoff THREADS=4``: synthesis, every layout stage, the views and the whole sign-off.
It took 9 minutes 22 seconds and ended::

    SIGNOFF PASS pe_dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of bank-2 to the last digit (setup slack 12.949 ps, hold slack 13.83 ps, cell
area 271.68 um2, 23,443 um of wire, 18.631 mW), so the bank's result repeats from the committed files
at a fixed thread count. The top was not part of this run.
