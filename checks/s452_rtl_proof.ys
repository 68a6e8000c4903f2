# CONFIG UNITS
read_slang --ignore-assertions s45_config_regs.sv
hierarchy -top config_regs
rename config_regs s45
design -stash s45
read_slang --ignore-assertions s452_config_regs.sv
hierarchy -top config_regs
rename config_regs s452
design -copy-from s45 -as s45 s45

# REGISTERS AS PORTS
# Every register's present value becomes an input and its next value an output. After the clean a
# register takes the name of the port it drives, so rdata_q is reg_rdata and response_timeout_q is
# cfg_timeout.
proc
memory_map
opt_clean -purge
expose -evert-dff s45/t:$dff s452/t:$dff
opt_clean -purge
select -assert-count 0 t:$dff
select -assert-count 1 s45/cfg_timeout.d
select -assert-count 1 s452/cfg_timeout.d
select -assert-count 1 s45/reg_rdata.d
select -assert-count 1 s452/reg_rdata.d
design -save exposed

# EVERYTHING BUT THE TWO CHANGED NEXT STATES
delete -port s45/cfg_timeout.d s452/cfg_timeout.d
delete -port s45/reg_rdata.d s452/reg_rdata.d
miter -equiv -flatten s45 s452 miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-inputs miter

# READ DATA OUTSIDE THE ID READ
# The ID read is the cycle with access_q & hit_id_q & ~desc_done. Its complement is covered as three
# cases, each with one of those terms false.
design -load exposed
delete -port s45/cfg_timeout.d s452/cfg_timeout.d
miter -equiv -flatten s45 s452 miter
hierarchy -top miter
sat -verify -prove trigger 0 -set in_access_q.q 0 miter
sat -verify -prove trigger 0 -set in_hit_id_q.q 0 miter
sat -verify -prove trigger 0 -set in_desc_done 1 miter

# THE CHANGES THEMSELVES
# The read data in the ID read and the time-out's next state must each differ somewhere, or the copies
# compared are not the two releases.
sat -falsify -prove trigger 0 -set in_access_q.q 1 -set in_hit_id_q.q 1 -set in_desc_done 0 miter
design -load exposed
delete -port s45/reg_rdata.d s452/reg_rdata.d
miter -equiv -flatten s45 s452 miter
hierarchy -top miter
sat -falsify -prove trigger 0 miter
