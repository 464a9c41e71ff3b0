The ten memories are ASAP7 kit macros. Each sits behind a wrapper module
that holds every macro enable low while ``scan_en`` is high.

===================================  ==================  ==========  ==========================================================
Instance                             Macro               Port        Contents
===================================  ==================  ==========  ==========================================================
``u_residual0`` to ``u_residual3``   fakeram_256x128     single      Residual of one antenna. Tone n is in word n/4, lane n mod 4
                                                                     (bits 32l+31 to 32l), words 0 to 209.
``u_roots``                          fakeram_256x128     single      Three root slots of 84 words at words 0, 84 and 168. Tone n
                                                                     is in word n/10, position n mod 10 (bits 12p+11 to 12p).
``u_profile``                        fakeram_256x64      single      Profile of 1,024 bins of 16 bits. Word w holds bins w, w+256,
                                                                     w+512 and w+768 in lanes 0 to 3 (bits 16l+15 to 16l).
``u_ifft.u_delay512``                fakeram_256x64      single      IFFT delay line of 512 samples, two samples per word.
``u_ifft.u_delay256``                fakeregfile_128x64  two-port    IFFT delay line of 256 samples, two samples per word.
``u_ifft.u_delay128``                fakeregfile_128x64  two-port    IFFT delay line of 128 samples, one sample per word.
``u_ifft.u_delay64``                 fakeregfile_64x64   two-port    IFFT delay line of 64 samples, one sample per word.
===================================  ==================  ==========  ==========================================================

The kit's single-port models OR each write into the stored word, and its
two-port models have the wrong ports. The project therefore simulates its
own models of the four macro types: a write overwrites the word, read data
appears one cycle after the enable and holds until the next read, and a read
in the cycle of a write returns the old word.

A stored angle θ(n), in units of 2π/4096, stands for X(n) = exp(jθ(n)). The
mirror root uses −θ(n).
