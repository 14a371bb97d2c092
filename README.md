# nav_decoder

nav_decoder is the FEC decoder of a 48-channel GNSS receiver: it deinterleaves soft
symbols from the tracking engine, decodes GPS L1C with a layered offset min-sum LDPC
decoder and GPS L2C/L5, Galileo and SBAS with a K=7 Viterbi decoder, checks CRC-24Q,
and sends the decoded words with their status to the navigation CPU. It is one flat
IHP SG13G2 block with eight SRAM macros, timed at 115 MHz at the slow corner.

The layout picture and the table of targets against measured results are added once
the first placed run exists.

## Status

Work in progress: specification, interface and design review are written; RTL,
testbench and flow are being built. Nothing is signed off.

## Using the repository

The sign-off tool is the installed `signoff` command. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed
in `tools/README.rst`.
