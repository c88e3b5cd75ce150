# Layout tool (laypnr), included by the top Makefile
#   $(PNR) SCRIPT runs one stage script to its end in a fresh session.

PNR_THREADS ?= 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
