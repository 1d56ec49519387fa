# The hand case's solve with the resistor of one SRAM ring array moved onto the ring's other VDD
# array at the same height, so that the first array has none
s/^met4,25\.8700,187\.4700,met5,25\.8700,187\.4700,/met4,697.7100,187.4700,met5,697.7100,187.4700,/
