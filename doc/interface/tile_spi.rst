4.1 Port
--------

Every tile has its own four-wire SPI port at 2.5 V (tile_spi_sck,
tile_spi_cs_n, tile_spi_mosi and tile_spi_miso of the tile), with the pins
listed in section 1. The FPGA is the master in mode 0, and every transfer is
32 bits each way, most significant bit first. SCK runs at the register clock
divided by four, 6.25 MHz, and all sixteen ports run in step. A transfer is
started by a write to the tile's TX register and its result is read from the
tile's RX register (section 3.4).

4.2 Timing
----------

The transfer timing at the FPGA pins is given in the table below, with the
clock-to-pin delays of the FPGA left out. T is one SCK period (160 ns).

======================================================  ===========
Interval                                                Value
======================================================  ===========
CS_n low to the first rising SCK edge                   1.5 T
MOSI set up before a rising SCK edge                    0.5 T
MOSI held after a rising SCK edge                       0.5 T
MISO sampled after a rising SCK edge                    0.25 T
Last falling SCK edge to CS_n high                      T
CS_n high between transfers                             T, at least
Transfer, CS_n low to CS_n high                         34 T
======================================================  ===========

The first bit is driven on MOSI 1 T after CS_n falls, 0.5 T before the first
rising SCK edge, and every later bit changes together with the falling SCK
edge. The tile must drive MISO
after each falling SCK edge so that it is valid at the FPGA pin 0.75 T
(120 ns) after that edge, less the input delay of the FPGA. MISO is read as
zero while CS_n is high. SCK is low and MOSI is low between transfers, and a
reset of the register domain ends a transfer with CS_n high.

4.3 Outcomes
------------

A TX write to a busy tile is dropped and sets the tile's OVERRUN flag, and the
transfer in progress goes on unchanged. The next accepted TX write clears
OVERRUN and DONE. RX holds the word of the last finished transfer until the
last bit period of the next one, and a reset of the register domain clears
it. The new word is written between two reg_clk cycles before and one cycle
after DONE is set. A register read takes longer than that, so a host that has
seen DONE always reads the new word.
