# The core clock cut from 8.333 to 6 ns, so that functional setup must fail.
# The copy is read from the project's root, away from the files that it sources.
s|^set constraints \[file dirname \[info script\]\]$|set constraints constraints|
s|^set core_period 8\.333$|set core_period 6.0|
