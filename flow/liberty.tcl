# Liberty of both corners, read before the design is linked
define_corners slow fast
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
