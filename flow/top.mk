# Top-level flow targets, included by the top Makefile
