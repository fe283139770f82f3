# Scan shift constraints for the flow checks, as committed

source [file join [file dirname [info script]] ../../../constraints/sheave_ren_shift.sdc]
