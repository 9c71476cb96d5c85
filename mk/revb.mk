# Rev B ECO
