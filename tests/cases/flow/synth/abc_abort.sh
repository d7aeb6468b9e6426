#!/bin/sh
# Runs ABC and then aborts, as yosys-abc does when an assertion fails after it
# has written its first mapping.
yosys-abc "$@"
kill -ABRT $$
