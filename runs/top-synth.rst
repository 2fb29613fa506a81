top-synth: first synthesis and the PAT depth
============================================

The first synthesis of the top, with the bank as a black box, gave 58,327 cells at ``PAT_DEPTH`` 32:
5,868 buffers, 9,447 flops and 48 clock gates. Each bank synthesizes to 1,712 cells with its four
SRAMs, so both levels held 65,175 cells against the requirements' estimate of about 48,000.

The plan sets ``PAT_DEPTH`` within 24 to 48 to bring the count nearest 48,000. At 24 the top gave
54,031 cells (5,635 buffers, 8,711 flops, 40 clock gates), so both levels hold 60,879. That is the
closest that the depth allows, and it is still 27% above the estimate. The specification records the
planned size as corrected to this count. Nothing was padded or cut to move it.

About 8,700 of the cells are inverters on flop outputs, because every ASAP7 flop with a scan twin has
only an inverted output. The largest units are the bank ports (four 8-entry update queues with their
forwarding) and the PAT (CAM and holder vectors in flops).

The outline follows from this count: 19,545.8 um2 of content (top cells 6,714.0, top SRAMs 1,038.5,
banks 4 x 2,948.3) at 53% gives a core of 227.232 x 162.000 um (1.403:1) inside a die of
231.552 x 166.320 um.
