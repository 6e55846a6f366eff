# macro columns, west to east, and the rule that names each slot north to south
set column_order {A B C D}
set column_orient {A MY B R0 C MY D R0}
set column_slots {
    A {win_bank 0 win_bank 1 win_bank 2 win_bank 3 win_bank 4 win_bank 5 win_bank 6 win_bank 7
       strip_bank 0 strip_bank 1 strip_bank 2}
    B {win_bank 8 win_bank 9 win_bank 10 win_bank 11 win_bank 12 win_bank 13 win_bank 14 win_bank 15
       strip_bank 3 strip_bank 4 strip_bank 5}
    C {strip_bank 6 strip_bank 7 sum_bank 0 factor_bank 0 factor_bank 1 factor_bank 2 factor_bank 3
       factor_bank 4 factor_bank 5 factor_bank 6 factor_bank 7}
    D {sum_bank 1 sum_bank 2 sum_bank 3 match_bank 0 match_bank 1 match_bank 2 match_bank 3
       match_bank 4 match_bank 5 match_bank 6 match_bank 7}
}
set column_master fakeram7_128x64
set seed_master fakeram_32x46
set seed_pattern {seed_table}

# the bank kind and number from an instance name, or an empty list
proc macro_key {name} {
    foreach kind {win_bank strip_bank sum_bank match_bank factor_bank} {
        if {[regexp "${kind}(?:_|\\\[)(\\d+)" $name -> number]} {
            return [list $kind [scan $number %d]]
        }
    }
    return {}
}

# column and slot (0 at the north end) of each bank
proc macro_slots {} {
    global column_slots
    set slots {}
    dict for {column list} $column_slots {
        set index 0
        foreach {kind number} $list {
            dict set slots [list $kind $number] [list $column $index]
            incr index
        }
    }
    return $slots
}
