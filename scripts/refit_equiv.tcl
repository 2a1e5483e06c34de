# Equivalence of rcc_refit_engine with its frozen reference (yosys -c)

set package rtl/rcc_pkg.sv
set cases $::env(REFIT_CASES)
set specification $cases/rcc_refit_multiplier_spec.sv
set reference $cases/rcc_refit_engine_reference.sv
set timeout 120
set stage $::env(REFIT_STAGE)

# SAT alone decides no 9 x 11 bit multiplier against one of another structure (Yosys sat
# and ABC each ran 5 to 10 minutes on one without an answer). With the weight fixed the
# product is a sum of shifted copies of the factor, so we prove the RTL multiplier against
# its specification once for every weight.
if {$stage eq "multiplier"} {
  yosys read_slang --top rcc_refit_multiplier $package $::env(REFIT_MULTIPLIER)
  yosys rename rcc_refit_multiplier implementation
  yosys read_slang --top rcc_refit_multiplier $package $specification
  yosys rename rcc_refit_multiplier specification
  yosys proc
  yosys opt_clean
  yosys miter -equiv -flatten -make_assert specification implementation miter
  yosys hierarchy -top miter
  yosys opt

  lassign $::env(REFIT_WEIGHTS) first last
  set proven 0
  for {set weight $first} {$weight <= $last} {incr weight} {
    yosys sat -verify -prove-asserts -set in_weight $weight -timeout $timeout miter
    incr proven
  }
  if {$proven != $last - $first + 1} {
    error "refit-equiv: $proven of the weights $first to $last proven"
  }
  yosys log "refit-equiv: multiplier equal to its specification for weights $first to $last ($proven proofs)"

# The specification stands in for the RTL multiplier, which the multiplier stage allows.
# Registers pair by name, so every next-state function is compared on its own.
} elseif {$stage eq "engine"} {
  yosys read_slang -D SYNTHESIS --ignore-assertions --top rcc_refit_engine $package $reference
  yosys rename rcc_refit_engine gold
  yosys read_slang -D SYNTHESIS --ignore-assertions --top rcc_refit_engine $package $::env(REFIT_ENGINE) $specification
  yosys rename rcc_refit_engine gate
  yosys proc
  yosys memory
  yosys setattr -mod -unset top gold gate
  yosys flatten gate
  yosys opt_clean

  # The engine's test_mode reaches only its assertions, which are not read here. The
  # frozen reference gets the same input, so the proof holds for either value.
  yosys add -input test_mode 1 gold

  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple
  yosys equiv_induct
  yosys tee -o $::env(REFIT_OUT)/equiv_status.txt equiv_status
  yosys equiv_status -assert
  yosys log "refit-equiv: rcc_refit_engine equal to the frozen reference"

} else {
  error "refit-equiv: unknown stage $stage"
}
