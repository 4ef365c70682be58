// Time unit of the lane testbench and of every file compiled after it
`timescale 1ps / 1fs
